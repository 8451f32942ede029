# ---------------------------------------------------------------------------
# macro_place.tcl  SRAM placement of the compact core
# ---------------------------------------------------------------------------

# A macro is either flush with the core edge or set back by at least 15 um,
# since shorter rows get no tap cells. place_macro snaps each macro onto the
# track grid, by up to half a track, so a setback asks for one M5 track more.
# The pins of every macro are on its west edge (R0); MY puts them east.

set rule    15.0
set setback [expr {$rule + 0.048}]
set channel 20.0

# Macros in one column stand two M4 tracks apart. The lowest pin of a
# fakeram7_128x64 (rd_out[0]) lies 48 nm above its bottom edge, and wide metal
# such as the obstruction of an abutting macro wants 72 nm on M4, so the
# router could not reach that pin of an upper macro without a spacing marker.
set stack_gap 0.096

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    if {![llength $found]} {
        utl::error FLW 911 "No $master instance matches $pattern"
    }
    return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc size_of {master} {
    set m [[ord::get_db] findMaster $master]
    return [list [ord::dbu_to_microns [$m getWidth]] [ord::dbu_to_microns [$m getHeight]]]
}

# Place by lower-left corner and return the placed box {x0 y0 x1 y1}
proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    set box [$inst getBBox]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

lassign [size_of fakeram7_128x64] tlb_width tlb_height

# ---------------------------------------------------------------------------
# DTLB, west
# ---------------------------------------------------------------------------

# Data lookups and demaps enter on the west edge. Tags (MY) and data (R0) face
# a shared channel that holds the way compare, select and collars. Centred,
# the columns leave 15.9 um of rows above and below them.
set tags [find_macros fakeram7_128x64 u_dtlb.*u_tag*]
set data [find_macros fakeram7_128x64 u_dtlb.*u_data*]
set y [expr {$core_y0 + ($core_y1 - $core_y0 - [llength $tags] * ($tlb_height + $stack_gap) + $stack_gap) / 2}]
foreach tag $tags way $data {
    set tag_box  [place_at $tag [expr {$core_x0 + $setback}] $y MY]
    set data_box [place_at $way [expr {[lindex $tag_box 2] + $channel}] [lindex $tag_box 1] R0]
    set y [expr {[lindex $tag_box 3] + $stack_gap}]
}
set dtlb_east [lindex $data_box 2]

# ---------------------------------------------------------------------------
# Walk cache, south
# ---------------------------------------------------------------------------

# L2 beats enter on the south edge and go straight into the bucket compare in
# the channel between the two halves, so the pair is flush with the edge. In
# the compact core the low half abuts the DTLB's data column, whose east side
# has no pins, as the low half's west side has none. The 15 um that 1.0 kept
# between them go to the east side, where the table configuration would
# otherwise stand 6.7 um from the edge.
set low  [find_macros fakeram7_64x256 u_walk_cache.*u_low*]
set high [find_macros fakeram7_64x256 u_walk_cache.*u_high*]
set low_box  [place_at $low [expr {$dtlb_east + $stack_gap}] $core_y0 MY]
set high_box [place_at $high [expr {[lindex $low_box 2] + $channel}] $core_y0 R0]
set cache_centre [expr {([lindex $low_box 0] + [lindex $high_box 2]) / 2}]
set cache_north  [lindex $high_box 3]

# ---------------------------------------------------------------------------
# ITLB, north
# ---------------------------------------------------------------------------

# Instruction lookups enter on the north edge. The ITLB is flush with that
# edge and centred over the walk cache, which leaves 28.7 um of rows between
# the two for the walker.
set tags [find_macros fakeram7_128x64 u_itlb.*u_tag*]
set data [find_macros fakeram7_128x64 u_itlb.*u_data*]
set y [expr {$core_y1 - [llength $tags] * ($tlb_height + $stack_gap) + $stack_gap}]
foreach tag $tags way $data {
    set tag_box  [place_at $tag [expr {$cache_centre - $tlb_width - $channel / 2}] $y MY]
    set data_box [place_at $way [expr {[lindex $tag_box 2] + $channel}] [lindex $tag_box 1] R0]
    set y [expr {[lindex $tag_box 3] + $stack_gap}]
}
set itlb_east [lindex $data_box 2]

# ---------------------------------------------------------------------------
# Miss queue and table configuration, centre east
# ---------------------------------------------------------------------------

# The miss queue stands on the walk cache with its pins toward the walker.
# The table configuration stands one track east of it, with its pins toward
# the AHB slave, so that snapping cannot make the two overlap.
set y $cache_north
foreach store [find_macros fakeregfile_32x46 u_missq.*] {
    set queue_box [place_at $store [expr {$itlb_east + $setback}] $y R0]
    set y [expr {[lindex $queue_box 3] + $stack_gap}]
}
set config [find_macros fakeregfile_64x64 u_table_cfg.*]
place_at $config [expr {[lindex $queue_box 2] + 0.048}] $cache_north MY

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        utl::report [format "Macro %-40s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}

# ---------------------------------------------------------------------------
# Legality, keep-outs and narrow gaps
# ---------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
        lappend macros $inst
    }
}

set limit [ord::microns_to_dbu $rule]
foreach inst $macros {
    set box [$inst getBBox]
    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$box yMin] - [$core yMin]}] \
        [expr {[$core xMax] - [$box xMax]}] [expr {[$core yMax] - [$box yMax]}]]
    foreach gap $gaps {
        if {$gap < 0 || ($gap > 0 && $gap < $limit)} {
            utl::error FLW 912 "[$inst getName] is [ord::dbu_to_microns $gap] um from the core edge"
        }
    }
}

# A gap between two macros that is narrower than the setback gets a hard
# placement blockage, since it would hold cells without taps and routes.
set blocked 0
foreach a $macros {
    foreach b $macros {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        set p [$a getBBox]
        set q [$b getBBox]
        set x_overlap [expr {min([$p xMax], [$q xMax]) - max([$p xMin], [$q xMin])}]
        set y_overlap [expr {min([$p yMax], [$q yMax]) - max([$p yMin], [$q yMin])}]
        if {$x_overlap > 0 && $y_overlap > 0} {
            utl::error FLW 913 "[$a getName] overlaps [$b getName]"
        }
        if {$y_overlap > 0 && -$x_overlap > 0 && -$x_overlap < $limit} {
            odb::dbBlockage_create $block [expr {min([$p xMax], [$q xMax])}] \
                [expr {max([$p yMin], [$q yMin])}] [expr {max([$p xMin], [$q xMin])}] \
                [expr {min([$p yMax], [$q yMax])}]
            incr blocked
        }
        if {$x_overlap > 0 && -$y_overlap > 0 && -$y_overlap < $limit} {
            odb::dbBlockage_create $block [expr {max([$p xMin], [$q xMin])}] \
                [expr {min([$p yMax], [$q yMax])}] [expr {min([$p xMax], [$q xMax])}] \
                [expr {max([$p yMin], [$q yMin])}]
            incr blocked
        }
    }
}
utl::report "Macros: [llength $macros] placed, $blocked narrow gaps blocked"
