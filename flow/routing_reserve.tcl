# ---------------------------------------------------------------------------
# routing_reserve.tcl  Every third M7 track kept for the core
# ---------------------------------------------------------------------------

# The core routes its load-store-to-L2 buses over the block on every third
# M7 track, starting with the first. Each reserved track is an obstruction of
# one wire width over the whole die, so that it also stands in the abstract.

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set half_width [expr {[$layer getWidth] / 2}]
set die [$block getDieArea]

set reserved 0
for {set i 0} {$i < [llength $tracks]} {incr i 3} {
    set x [lindex $tracks $i]
    odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] \
        [expr {$x + $half_width}] [$die yMax]
    incr reserved
}
utl::report "Routing: $reserved of [llength $tracks] M7 tracks reserved"
