# ---------------------------------------------------------------------------
# shift_hold.tcl  Hold repair in scan shift mode after the tree
# ---------------------------------------------------------------------------

# Scan shift times clk and hclk together, so the functional paths from hclk
# flops into clk flops get a hold check that the functional constraints
# exclude. The hclk tree reaches its flops about 200 ps before the clk tree,
# and those paths are repaired here with the shift constraints alone, in a
# session of their own, since a referenced input delay cannot be replaced.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_1_cts.odb
source $::env(LAYER_PARASITICS_FILE)

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
estimate_parasitics -placement
set_dont_use $::env(DONT_USE_CELLS)

repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
write_db $::env(RESULTS_DIR)/4_2_shift_hold.odb
