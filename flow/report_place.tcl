# ---------------------------------------------------------------------------
# report_place.tcl  Placed timing, worst paths and layout picture
# ---------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/place_timing.txt

report_tns                                           >  $report
report_wns                                           >> $report
report_worst_slack -max                              >> $report
report_worst_slack -min                              >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 12 -format end        >> $report
report_checks -path_delay max -group_path_count 4 -fields {fanout capacitance slew} \
    -format full_clock_expanded                                        >> $report
report_checks -path_delay min -group_path_count 4 -format end         >> $report
foreach group {clk hclk} {
    report_checks -path_delay max -to [get_clocks $group] -group_path_count 3 -format end >> $report
}

# ---------------------------------------------------------------------------
# Static IR drop estimate
# ---------------------------------------------------------------------------

# Each macro gets the specification's estimate on top of its own Liberty power,
# as sign-off counts it. Activity is the tool's default and the grid is fed
# over every M9 strap, so the drop is an early estimate.
set macro_estimate {fakeram7_128x64 2.0e-3 fakeram7_64x256 4.0e-3 fakeregfile_32x46 1.5e-3 fakeregfile_64x64 1.5e-3}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_estimate $master]} continue
    set liberty [lindex [sta::instance_power [sta::find_instance [$inst getName]] [sta::cmd_scene]] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$liberty + [dict get $macro_estimate $master]}]
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -voltage_file $::env(REPORTS_DIR)/place_ir_$net.csv
}

# ---------------------------------------------------------------------------
# Layout picture
# ---------------------------------------------------------------------------

# Rectangles for layout_image.py: die frame, cells by kind, macros, blockages
# and pins (widened to 1 um, so that they show).
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set shapes_file $::env(REPORTS_DIR)/place_shapes.txt
set shapes [open $shapes_file w]

set die [$block getDieArea]
set edge [expr {$dbu / 2}]
lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] x0 y0 x1 y1
puts $shapes "die $x0 $y0 $x1 [expr {$y0 + $edge}]"
puts $shapes "die $x0 [expr {$y1 - $edge}] $x1 $y1"
puts $shapes "die $x0 $y0 [expr {$x0 + $edge}] $y1"
puts $shapes "die [expr {$x1 - $edge}] $y0 $x1 $y1"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] eq "CORE_WELLTAP"} {
        continue
    } elseif {[regexp {^(SDF|DFF|DLL)} $name]} {
        set kind flop
    } elseif {[string match ICG* $name]} {
        set kind gate
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $shapes "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $shapes "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            puts $shapes "pin [expr {$x - $edge}] [expr {$y - $edge}] [expr {$x + $edge}] [expr {$y + $edge}]"
        }
    }
}
close $shapes
exec $::env(PYTHON_EXE) $::env(FLOW_DIR)/layout_image.py $shapes_file $::env(FLOW_IMAGE)
