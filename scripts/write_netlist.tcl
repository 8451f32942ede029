# ---------------------------------------------------------------------------
# write_netlist.tcl  Gate netlist of a flow database
# ---------------------------------------------------------------------------

read_db $::env(NETLIST_ODB)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST_OUT)
