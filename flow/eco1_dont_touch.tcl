# ---------------------------------------------------------------------------
# eco1_dont_touch.tcl  Spare and revision cells marked dont_touch again
# ---------------------------------------------------------------------------

# The kept-wire route builds its result from a DEF, which carries no
# dont_touch, so the marks that flow/eco1.tcl set are restored here.
read_db $::env(ECO1_ROUTED_ODB)
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
    if {[regexp {^(spare_|ident_revision_)} [$inst getName]]} {
        $inst setDoNotTouch true
        incr marked
    }
}
if {$marked != 87} {
    error "ECO1: $marked spare and revision cells found, 87 expected"
}
utl::report "ECO1 dont_touch set on $marked spare and revision cells"
write_db $::env(ECO1_ROUTED_ODB)
