# ---------------------------------------------------------------------------
# post_global_place.tcl  Scan chains, revision ties and spare cells
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(COMPACT_DIR)/revision_spares.tcl
