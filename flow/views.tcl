# ---------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block at one corner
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

# The model's SDC is the final one without set_driving_cell, since
# write_timing_model counts the clock port's driving cell into every arc.
read_sdc $views/frevo_mmu_model.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner -library_name frevo_mmu_$corner \
    $views/frevo_mmu_$corner.lib

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

# The abstract writer obstructs M7 over the whole die, which would take the
# reserved tracks from the core as well. M7 is written again as obstructions
# between the reserved tracks, each kept clear by half a wire and one spacing.
if {$corner eq "WC"} {
    set lef $views/frevo_mmu.lef
    write_abstract_lef $lef

    set block  [ord::get_db_block]
    set layer  [[[ord::get_db] getTech] findLayer M7]
    set tracks [[$block findTrackGrid $layer] getGridX]
    set clear  [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set die    [$block getDieArea]
    set rects  {}
    set left   [$die xMin]
    for {set i 0} {$i < [llength $tracks]} {incr i 3} {
        set x [lindex $tracks $i]
        if {$x - $clear > $left} {
            lappend rects [list $left [expr {$x - $clear}]]
        }
        set left [expr {$x + $clear}]
    }
    if {$left < [$die xMax]} {
        lappend rects [list $left [$die xMax]]
    }
    set m7 "    LAYER M7 ;\n"
    foreach pair $rects {
        lassign $pair x0 x1
        append m7 [format "      RECT %.3f %.3f %.3f %.3f ;\n" [ord::dbu_to_microns $x0] \
            [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns $x1] [ord::dbu_to_microns [$die yMax]]]
    }

    set file [open $lef]
    set text [read $file]
    close $file
    set obs [string first "  OBS" $text]
    set start [string first "    LAYER M7 ;" $text $obs]
    regexp -start [expr {$start + 1}] -indices {\n +(LAYER|END)} $text match
    set text [string replace $text $start [lindex $match 0] [string trimright $m7 "\n"]]
    set file [open $lef w]
    puts -nonewline $file $text
    close $file
    utl::report "Views: M7 obstructed in [llength $rects] strips between [expr {([llength $tracks] + 2) / 3}] reserved tracks"
}
