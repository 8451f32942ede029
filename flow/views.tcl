# ---------------------------------------------------------------------------
# views.tcl  Timing model of the routed block at one corner
# ---------------------------------------------------------------------------

# One corner a session: with both loaded, the fast model takes the slow
# corner's clock-to-output. VIEW_CORNER names the corner, and only that
# corner's Liberty files are read.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
define_corners $corner
foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# The model's SDC is the final one without any set_driving_cell. The writer
# counts the clock port's driving cell into every arc, and a data port's into
# its setup arc, where the chip's own driver will stand.
read_sdc $views/frevo_mmu_model.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name frevo_mmu_$corner \
    $views/frevo_mmu_$corner.lib
