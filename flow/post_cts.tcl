# ---------------------------------------------------------------------------
# post_cts.tcl  Macro clocks, constraints on the built tree, repair
# ---------------------------------------------------------------------------

# Macro clock pins back on their clock gates
foreach pair $::macro_clock_pins {
    lassign $pair iterm net
    $iterm connect $net
}

# Port budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement
report_clock_skew

# Setup and hold at the slow and the fast corner
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
