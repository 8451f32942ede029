# ---------------------------------------------------------------------------
# revision_tie_moved.tcl  IDENT revision bit moved to its other tie
# ---------------------------------------------------------------------------

# Deliberate test fault. Moves the driver of ident_revision_N (N from
# REVISION_BIT) to the other cell of its tie pair in the compact layout, as a
# metal change would, and writes the database back in place.
set results build/flow/results/asap7/frevo_mmu/compact
read_db $results/6_final.odb
set block [ord::get_db_block]
set bit   $::env(REVISION_BIT)

set net  [$block findNet ident_revision_$bit]
set high [[$block findInst ident_revision_${bit}_hi] findITerm H]
set low  [[$block findInst ident_revision_${bit}_lo] findITerm L]
if {$net eq "NULL"} {
    error "no net ident_revision_$bit"
}

# The ties and their nets are dont_touch in the layout, as a metal change
# would find them; the marks are lifted for the move and set again after it.
$net setDoNotTouch false
foreach term [list $high $low] {
    [$term getInst] setDoNotTouch false
}
if {[$high getNet] eq $net} {
    $high disconnect
    $low connect $net
    puts "ident_revision_$bit: TIEHI to TIELO"
} elseif {[$low getNet] eq $net} {
    $low disconnect
    $high connect $net
    puts "ident_revision_$bit: TIELO to TIEHI"
} else {
    error "ident_revision_$bit is driven by neither tie"
}
foreach term [list $high $low] {
    [$term getInst] setDoNotTouch true
}
$net setDoNotTouch true
write_db $results/6_final.odb
