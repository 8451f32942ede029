# ---------------------------------------------------------------------------
# views_compare.tcl  Timing models against the routed block over the load range
# ---------------------------------------------------------------------------

# Runs in sta. The models are timed first, through a wrapper that
# instantiates them, and the block's netlist is linked after that: once a
# Verilog module named frevo_mmu is read, it would take the model's place in
# the wrapper.

set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set report $::env(REPORTS_DIR)/views_compare_$corner.rpt

# Port groups by edge, each on its own clock
set groups {
    {north if_*            clk  {if_*}}
    {west  ls_*            clk  {ls_*}}
    {south l2_*            clk  {l2_*}}
    {east  h*              hclk {h*}}
    {east  "scan_* bist_*" clk  {scan_* bist_*}}
}
set clocks  {clk hclk}
set periods {clk 1250 hclk 2000}

# Differences under this are rounding in the Liberty values (ps)
set tolerance 0.01

foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty $lib
}
set min_model frevo_mmu_${corner}_min
set max_model frevo_mmu_${corner}_max
read_liberty -max $views/$max_model.lib
read_liberty -min $views/$min_model.lib

# Loads on every output: both ends of the tables' range, the SDC's 10 fF,
# and loads between the index points, away from those that the view script
# timed. 91 fF lies just under the step where a BUFx2 driver passes the end
# of its own table.
set file [open $views/$max_model.lib]
regexp {lu_table_template\(\w+\) \{[^\}]*index_1\("([^"]+)"\)} [read $file] -> points
close $file
set index [split [string map {" " ""} $points] ,]
set loads [lmap load [list [lindex $index 0] 2 4 7 10 16 20 33 64 91 [lindex $index end]] {expr {double($load)}}]
set loads [lsort -real -unique $loads]

# ---------------------------------------------------------------------------
# Port timing
# ---------------------------------------------------------------------------

# Ports of the groups, clocks left out
proc group_ports {groups clocks} {
    set ports {}
    foreach group $groups {
        foreach pattern [lindex $group 3] {
            foreach object [get_ports $pattern] {
                set port [get_full_name $object]
                if {$port ni $clocks && $port ni $ports} {
                    lappend ports $port
                }
            }
        }
    }
    return $ports
}

# Each port is timed against one clock at a time, at zero delay from it,
# with every output at each load in turn. Setup and hold of an input are the
# worst over its paths, as is clock to output. Only arcs with a path are
# kept. Parasitics reduced at one load are kept when set_load changes it, so
# a design with parasitics reads its SPEF again at every load.
proc port_arcs {ports clocks loads spef} {
    set_propagated_clock [all_clocks]
    set_clock_latency -source 0 [all_clocks]
    set_clock_uncertainty 0 [all_clocks]
    set_false_path -from [get_clocks clk] -to [get_clocks hclk]
    set_false_path -from [get_clocks hclk] -to [get_clocks clk]

    set inputs  {}
    set outputs {}
    foreach port $ports {
        set object [get_ports $port]
        if {[get_property $object direction] eq "input"} {
            lappend inputs $object
        } else {
            lappend outputs $object
        }
    }
    set arcs {}
    foreach load $loads {
        set_load $load [all_outputs]
        if {$spef ne ""} {
            read_spef $spef
        }
        foreach clock $clocks {
            set period [get_property [get_clocks $clock] period]
            set_input_delay 0 -clock $clock $inputs
            set_output_delay 0 -clock $clock $outputs
            foreach port $ports {
                set object [get_ports $port]
                set input [expr {[get_property $object direction] eq "input"}]
                foreach edge {rise fall} {
                    set late  [get_property $object slack_max_$edge]
                    set early [get_property $object slack_min_$edge]
                    # An input without a path, unconnected or held by case
                    # analysis, can read a slack of zero.
                    if {$input && $late == 0 && $early == 0
                            && [llength [find_timing_paths -${edge}_from $object -path_delay min_max]] == 0} {
                        continue
                    }
                    if {abs($late) < 1e20} {
                        set kind [expr {$input ? "setup" : "max"}]
                        dict set arcs $port "$clock $kind $edge $load" [expr {$period - $late}]
                    }
                    if {abs($early) < 1e20} {
                        set kind [expr {$input ? "hold" : "min"}]
                        dict set arcs $port "$clock $kind $edge $load" [expr {$input ? -$early : $early}]
                    }
                }
            }
            unset_input_delay -clock $clock $inputs
            unset_output_delay -clock $clock $outputs
        }
    }
    return $arcs
}

# ---------------------------------------------------------------------------
# Models through a wrapper
# ---------------------------------------------------------------------------

# The wrapper has the model's ports, buses as ranges.
set ranges {}
set directions {}
foreach pin [get_lib_pins $max_model/frevo_mmu/*] {
    set name [get_name $pin]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend ranges $bus $bit
    } else {
        dict set directions $name [get_property $pin direction]
    }
}
set declarations {}
dict for {name direction} $directions {
    if {[dict exists $ranges $name]} {
        set bits [lsort -integer [dict get $ranges $name]]
        lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $name;"
    } else {
        lappend declarations "  $direction $name;"
    }
}
set pins [dict keys $directions]
set wrapper $::env(REPORTS_DIR)/views_compare_$corner.v
set file [open $wrapper w]
puts $file "module views_compare_top ([join $pins {, }]);"
puts $file [join $declarations \n]
puts $file "  frevo_mmu model ([join [lmap pin $pins {format ".%s(%s)" $pin $pin}] {, }]);"
puts $file "endmodule"
close $file

read_verilog $wrapper
link_design views_compare_top
foreach {clock period} $periods {
    create_clock -name $clock -period $period [get_ports $clock]
}

# The chip times the models with propagated clocks, which adds its clock tree
# path, and with the specification's 5% derate on its cells, the model's
# arcs among them.
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay

set model_ports [group_ports $groups $clocks]
set model [port_arcs $model_ports $clocks $loads ""]

# ---------------------------------------------------------------------------
# Routed block
# ---------------------------------------------------------------------------

# The block is timed with the SDC that the models were written from, less
# its port budgets, which hang on a reference pin (unset_input_delay on one
# crashed sta).
set file [open $views/frevo_mmu_model.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set constraints $::env(REPORTS_DIR)/views_compare_$corner.sdc
set file [open $constraints w]
foreach line [split $text \n] {
    if {![regexp {^\s*set_(input|output)_delay\M} $line]} {
        puts $file $line
    }
}
close $file

read_verilog $views/frevo_mmu.v
link_design frevo_mmu
read_sdc $constraints
set ports [group_ports $groups $clocks]
set block [port_arcs $ports $clocks $loads $views/frevo_mmu.spef]

# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

# A model arc fails where it is more optimistic than the block's at any load:
# a smaller setup, hold or maximum clock to output, or a larger minimum. A
# path on one side only fails, as does a missing arc on the group's own
# clock, unless the port has no timing on either side.
set titles {setup "input setup" hold "input hold" max "clock to output max" min "clock to output min"}
set optimistic {}
set missing {}
foreach port $model_ports {
    if {$port ni $ports} {
        lappend missing "no port in the block: $port"
    }
}
foreach port $ports {
    if {$port ni $model_ports} {
        lappend missing "no port in the model: $port"
    }
}
set untimed {}
set counts {}
set rows {}
set details {}
set by_load {}
foreach group $groups {
    lassign $group side label home patterns
    set members {}
    foreach pattern $patterns {
        foreach object [get_ports $pattern] {
            set port [get_full_name $object]
            if {$port ni $clocks} {
                lappend members $port
            }
        }
    }
    set worst {}
    foreach port [lsort -dictionary $members] {
        if {![dict exists $model $port] && ![dict exists $block $port]} {
            lappend untimed $port
            continue
        }
        set input [expr {[get_property [get_ports $port] direction] eq "input"}]
        foreach clock $clocks {
            foreach kind [expr {$input ? {setup hold} : {max min}}] {
                foreach edge {rise fall} {
                    foreach load $loads {
                        set key "$clock $kind $edge $load"
                        set arc "$port $kind $edge on $clock at $load fF"
                        set in_model [dict exists $model $port $key]
                        set in_block [dict exists $block $port $key]
                        if {$in_model && $in_block} {
                            set value  [dict get $model $port $key]
                            set actual [dict get $block $port $key]
                            set difference [expr {$value - $actual}]
                            lappend details [format "%-28s %-5s %-5s %-5s %7.2f %10.2f %10.2f %8.2f" \
                                $port $clock $kind $edge $load $value $actual $difference]
                            # Optimism counts positive: the block less the model,
                            # or for minimum clock to output the model less the block.
                            set optimism [expr {$kind eq "min" ? $difference : -$difference}]
                            set slot [list $clock $kind]
                            if {![dict exists $worst $slot] || $optimism > [lindex [dict get $worst $slot] 0]} {
                                dict set worst $slot [list $optimism $difference "$port $edge $load fF"]
                            }
                            set slot [list $load $kind]
                            if {![dict exists $by_load $slot]} {
                                dict set by_load $slot [list $optimism $optimism]
                            }
                            lassign [dict get $by_load $slot] most least
                            dict set by_load $slot [list [expr {max($most, $optimism)}] [expr {min($least, $optimism)}]]
                            dict incr counts [list $label $clock $kind]
                            if {$optimism > $tolerance} {
                                dict lappend optimistic "$port $kind $edge on $clock" \
                                    [format "%s fF (model %.2f, block %.2f ps)" $load $value $actual]
                            }
                        } elseif {$in_model} {
                            lappend missing "no path in the block: $arc"
                        } elseif {$in_block} {
                            lappend missing "no path in the model: $arc"
                        } elseif {$clock eq $home && $load == [lindex $loads 0]} {
                            lappend missing "no path on either side: $port $kind $edge on $clock"
                        }
                    }
                }
            }
        }
    }
    foreach clock $clocks {
        foreach kind {setup hold max min} {
            set slot [list $clock $kind]
            set title [dict get $titles $kind]
            if {[dict exists $worst $slot]} {
                lassign [dict get $worst $slot] optimism difference where
                set arcs [dict get $counts [list $label $clock $kind]]
                lappend rows [format "%-6s %-14s %-5s %-20s %5d %8.2f   %s" $side $label $clock $title $arcs $difference $where]
            } else {
                lappend rows [format "%-6s %-14s %-5s %-20s %5d %8s" $side $label $clock $title 0 -]
            }
        }
    }
}

# Most optimistic and most pessimistic arc of each kind at each load
set load_rows {}
foreach load $loads {
    set row [format "%7.2f" $load]
    foreach kind {setup hold max min} {
        if {[dict exists $by_load [list $load $kind]]} {
            lassign [dict get $by_load [list $load $kind]] most least
            append row [format "   %7.2f %7.2f" $most $least]
        } else {
            append row [format "   %7s %7s" - -]
        }
    }
    lappend load_rows $row
}

set others {}
foreach object [concat [all_inputs] [all_outputs]] {
    set port [get_full_name $object]
    if {$port ni $ports} {
        lappend others $port
    }
}
set summary [list \
    "Timing models $min_model and $max_model against the routed block at $corner (ps)" "" \
    "Model less block, ports at zero delay from the clock edge, no uncertainty, outputs at [join $loads {, }] fF." \
    "Arcs: setup and hold of inputs, max and min clock to output. Worst is the most optimistic arc over the loads." "" \
    [format "%-6s %-14s %-5s %-20s %5s %8s   %s" Side Group Clock Arc Arcs Worst Where] \
    {*}$rows "" \
    "Optimism by load, largest and smallest over the arcs (positive is optimistic)" "" \
    [format "%7s   %-15s   %-15s   %-15s   %-15s" Load "setup" "hold" "max" "min"] \
    {*}$load_rows "" \
    "Ports with no timing in the model or the block: [expr {[llength $untimed] ? [join $untimed {, }] : {none}}]" \
    "Ports outside the groups, not compared: [join $others {, }]" ""]
# One line for each optimistic arc, with every load where it is
set failures {}
dict for {arc where} $optimistic {
    lappend failures "optimistic: $arc at [join $where {, }]"
}
lappend failures {*}$missing
set count [dict size $optimistic]
set verdict "VIEWS COMPARE FAIL: $count arc[expr {$count == 1 ? {} : {s}}] optimistic"
if {[llength $missing]} {
    append verdict ", [llength $missing] ports or paths missing"
} elseif {$count == 0} {
    set verdict "VIEWS COMPARE PASS"
}

set file [open $report w]
puts $file [join $summary \n]
foreach failure $failures {
    puts $file "FAIL $failure"
}
puts $file "\n[format "%-28s %-5s %-5s %-5s %7s %10s %10s %8s" Port Clock Arc Edge Load Model Block Difference]"
puts $file [join $details \n]
puts $file "\n$verdict"
close $file

# Summary to the log, every failure and arc in the report
puts [join $summary \n]
foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures] > 20} {
    puts "[expr {[llength $failures] - 20}] more failures in $report"
}
puts $verdict
if {[llength $failures]} {
    exit 1
}
