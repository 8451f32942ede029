# ---------------------------------------------------------------------------
# post_cts.tcl  Mode constraints on the built tree, then repair
# ---------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
