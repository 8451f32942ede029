# ---------------------------------------------------------------------------
# report_route.tcl  Routed timing at both corners and layout picture
# ---------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_STAGE).odb $::env(FLOW_STAGE).sdc
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

# The platform has one extraction rule set, so each corner reads the same
# SPEF. Reading it once leaves the fast corner without wire parasitics.
set spef $::env(RESULTS_DIR)/$::env(FLOW_STAGE).spef
if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(REPORTS_DIR)/$::env(FLOW_STAGE).spef
    write_spef $spef
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/$::env(FLOW_STAGE)_timing.txt
# The area report does not go through the redirection, so the file is removed
# first, or a second run would append to the first.
file delete -force $report
report_design_area                                    >  $report
report_tns                                            >> $report
report_wns                                            >> $report
report_worst_slack -max                               >> $report
report_worst_slack -min                               >> $report
foreach corner $::env(CORNERS) {
    puts "==== corner $corner"
    report_clock_skew -scenes $corner                 >> $report
    report_clock_latency -clock clk -scenes $corner   >> $report
    report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $report
    report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $report
    report_checks -path_delay max -scenes $corner -format full_clock_expanded \
        -fields {fanout capacitance slew}              >> $report
    report_checks -path_delay min -scenes $corner -format full_clock_expanded \
        -fields {fanout capacitance slew}              >> $report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

# Rectangles for layout_image.py: die frame, macros and cells. The picture
# takes the routing from the GDS.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set shapes_file $::env(REPORTS_DIR)/$::env(FLOW_STAGE)_shapes.txt
set shapes [open $shapes_file w]

set die [$block getDieArea]
set edge [expr {$dbu / 2}]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
puts $shapes "die $x0 $y0 $x1 [expr {$y0 + $edge}]"
puts $shapes "die $x0 [expr {$y1 - $edge}] $x1 $y1"
puts $shapes "die $x0 $y0 [expr {$x0 + $edge}] $y1"
puts $shapes "die [expr {$x1 - $edge}] $y0 $x1 $y1"

# FLOW_NEW_CELLS, a regular expression, marks an ECO's cells. They are drawn
# 2 um wide, since a cell is two pixels in the picture.
set new_cells [expr {[info exists ::env(FLOW_NEW_CELLS)] ? $::env(FLOW_NEW_CELLS) : ""}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    if {$new_cells ne "" && [regexp $new_cells [$inst getName]]} {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        puts $shapes "new [expr {$x - $dbu}] [expr {$y - $dbu}] [expr {$x + $dbu}] [expr {$y + $dbu}]"
    }
}

close $shapes
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/layout_image.py $shapes_file $::env(FLOW_IMAGE) \
    $::env(RESULTS_DIR)/$::env(FLOW_STAGE).gds
