# ---------------------------------------------------------------------------
# views_sdc.tcl  Mode constraints resolved for the chip
# ---------------------------------------------------------------------------

# The mode files place the port budgets against the mean clock arrival of
# the routed tree, through a helper that only the sign-off installation has.
# Each mode is read here on the final database at the slow corner and written
# out with every reference register resolved to its pin.
set mode  $::env(VIEW_MODE)
set views $::env(VIEW_DIR)
foreach lib $::env(WC_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(RESULTS_DIR)/6_final.spef

# The chip times the block by the sign-off constraints, so the macro checks
# take their derate here even where the layout was built without it.
set ::env(MACRO_CHECK_DERATE) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/frevo_mmu_$mode.sdc
write_sdc -no_timestamp $views/frevo_mmu_$mode.sdc
utl::report "Views: $mode constraints written to frevo_mmu_$mode.sdc"
