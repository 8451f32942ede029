# ---------------------------------------------------------------------------
# floorplan_bad.tcl  Placed block with one fault of each kind
# ---------------------------------------------------------------------------

# Reads CASE_IN and writes CASE_OUT, on which check_floorplan.py must fail on
# every line of floorplan_bad.expected.

read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# DTLB way 0 tag unmirrored, so its pins turn away from the channel
set tag [$block findInst {u_dtlb.g_way\[0\].u_tag.u_macro}]
$tag setPlacementStatus PLACED
$tag setOrient R0
$tag setPlacementStatus FIRM

# Walk cache low half 5 um off the south edge
set cache [$block findInst {u_walk_cache.u_low.u_macro}]
lassign [$cache getLocation] x y
$cache setPlacementStatus PLACED
$cache setLocation $x [expr {$y + 5 * $dbu}]
$cache setPlacementStatus FIRM

# if_req_valid moved to the west edge
set bterm [$block findBTerm if_req_valid]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]
set pin [odb::dbBPin_create $bterm]
set middle [expr {[[$block getDieArea] yMax] / 2}]
odb::dbBox_create $pin [[[ord::get_db] getTech] findLayer M4] 0 $middle 48 [expr {$middle + 24}]
$pin setPlacementStatus PLACED

# One reserved M7 track given back
odb::dbObstruction_destroy [lindex [$block getObstructions] 100]

# A scan chain cut at one flop's scan input
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

write_db $::env(CASE_OUT)
