# ---------------------------------------------------------------------------
# report_groups.tcl  Worst slack by path group, one mode and corner
# ---------------------------------------------------------------------------

# One corner a session, as sign-off times it. GROUP_MODE and GROUP_CORNER
# name the run, GROUP_ODB the database and GROUP_SPEF its extraction. A
# GROUP_SPEF of "placement" times the database with placement parasitics.
set mode   $::env(GROUP_MODE)
set corner $::env(GROUP_CORNER)
set odb    $::env(GROUP_ODB)
set spef   $::env(GROUP_SPEF)
set report $::env(GROUP_REPORT)

define_corners $corner
foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $odb
source $::env(LAYER_PARASITICS_FILE)

# The mode constraints source their common part from the project's root.
# The macro checks take their derate here, as at sign-off, even where the
# layout was built without it.
cd $::env(PROJECT_ROOT)
set ::env(MACRO_CHECK_DERATE) 1
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/frevo_mmu_$mode.sdc
if {$spef eq "placement"} {
    estimate_parasitics -placement
} else {
    read_spef -corner $corner $spef
}
sta::worst_slack_cmd max

# ---------------------------------------------------------------------------
# Endpoint sets
# ---------------------------------------------------------------------------

set macros {}
foreach cell [all_registers -cells] {
    if {[string match fake* [get_property $cell ref_name]]} {
        lappend macros $cell
    }
}
set macro_names [lmap cell $macros {get_full_name $cell}]
set gates [get_cells -filter "ref_name =~ ICG*" *]
set tags {}
foreach cell $macros {
    if {[string match {u_[di]tlb.*u_tag.u_macro} [get_full_name $cell]]} {
        lappend tags $cell
    }
}
set hit [get_pins {u_dtlb.result_hit*/D u_itlb.result_hit*/D}]

set macro_clock_pins {}
set macro_inputs     {}
foreach pin [get_pins -of_objects $macros -filter "direction == input"] {
    set master [get_property [$pin instance] ref_name]
    if {[get_property [get_lib_pins $master/[get_property $pin lib_pin_name]] is_clock]} {
        lappend macro_clock_pins $pin
    } else {
        lappend macro_inputs $pin
    }
}

set gate_enables {}
foreach gate $gates {
    lappend gate_enables {*}[get_pins -of_objects $gate -filter "direction == input && name != CLK"]
}

# Clock of each register clock pin, from the propagated clock's tag
proc pin_clock {pin} {
    set vertex [lindex [$pin vertices] 0]
    set paths  [$vertex path_iterator rise max]
    set clock  ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name]} {
            set clock $name
        }
    }
    $paths finish
    return $clock
}

# Latest rising arrival of the propagated clock at a clock pin, in ps
proc pin_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set paths  [$vertex path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\^ \(clock prop\)} [$path tag]]} {
            set time [expr {[$path arrival] * 1e12}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    $paths finish
    return $latest
}

set is_macro [dict create]
foreach name $macro_names {
    dict set is_macro $name 1
}
set clock_of  [dict create]
set flops     [dict create clk {} hclk {}]
set flop_data [dict create clk {} hclk {}]
foreach pin [all_registers -clock_pins] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $is_macro $name]} continue
    set clock [pin_clock $pin]
    if {$clock eq ""} continue
    dict set clock_of $name $clock
    dict lappend flops $clock $pin
}
foreach pin [all_registers -data_pins] {
    set name [get_full_name [$pin instance]]
    if {[dict exists $clock_of $name]} {
        dict lappend flop_data [dict get $clock_of $name] $pin
    }
}

# ---------------------------------------------------------------------------
# Path groups
# ---------------------------------------------------------------------------

set inputs_of [dict create \
    north [get_ports -filter "direction == input" if_*] \
    west  [get_ports -filter "direction == input" ls_*] \
    south [get_ports -filter "direction == input" l2_*] \
    ahb   [get_ports {hresetn hsel hwrite hready haddr[*] htrans[*] hsize[*] hwdata[*]}] \
    test  [get_ports {scan_en test_mode scan_in[*] bist_start}] \
    reset [get_ports rst_n]]
set outputs_of [dict create \
    north [get_ports -filter "direction == output" if_*] \
    west  [get_ports -filter "direction == output" ls_*] \
    south [get_ports -filter "direction == output" l2_*] \
    ahb   [get_ports {hreadyout hresp hrdata[*]}] \
    test  [get_ports {scan_out[*] bist_done}]]

set groups [list \
    tag_path       [list -from $tags -to $hit] \
    macro_to_flop  [list -from $macros -to [dict get $flop_data clk]] \
    flop_to_macro  [list -from [dict get $flops clk] -to $macro_inputs] \
    macro_to_macro [list -from $macros -to $macro_inputs] \
    gate_enable    [list -to $gate_enables] \
    flop_clk       [list -from [dict get $flops clk] -to [dict get $flop_data clk]] \
    flop_hclk      [list -from [dict get $flops hclk] -to [dict get $flop_data hclk]] \
    hclk_to_clk    [list -from [get_clocks hclk] -to [get_clocks clk]] \
    clk_to_hclk    [list -from [get_clocks clk] -to [get_clocks hclk]]]
dict for {edge ports} $inputs_of {
    lappend groups in_$edge [list -from $ports]
}
dict for {edge ports} $outputs_of {
    lappend groups out_$edge [list -to $ports]
}

# The report takes its name only once it is whole, so that a session that
# stops early leaves none.
set out [open $report.part w]
puts $out "# mode $mode, corner $corner, [file tail $odb], parasitics [file tail $spef]"
puts $out [format "%-8s %-6s %-6s %-15s %10s  %s" mode corner check group slack_ps "startpoint -> endpoint"]

proc worst {check args} {
    set ends [find_timing_paths -path_delay $check -group_path_count 1 {*}$args]
    if {[llength $ends] == 0} {
        return [list none "" ""]
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    return [list [format %.1f $slack] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]]
}

foreach check {max min} {
    set name [expr {$check eq "max" ? "setup" : "hold"}]
    foreach {group selection} $groups {
        lassign [worst $check {*}$selection] slack start end
        puts $out [format "%-8s %-6s %-6s %-15s %10s  %s -> %s" $mode $corner $name $group $slack $start $end]
    }
}

# ---------------------------------------------------------------------------
# Each macro
# ---------------------------------------------------------------------------

# Read and write slack of every macro, with its clock pins' arrival. A later
# macro clock takes its read setup and write hold margin, and gives as much
# to its write setup and read hold.
puts $out ""
puts $out [format "%-8s %-6s %-40s %8s %10s %10s %10s %10s" mode corner macro arrival \
    read_setup write_setup read_hold write_hold]
foreach cell [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set name   [get_full_name $cell]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    set arrivals {}
    set data {}
    foreach pin $inputs {
        if {$pin in $macro_clock_pins} {
            set time [pin_arrival $pin]
            lappend arrivals [expr {$time eq "" ? "none" : [format %.1f $time]}]
        } else {
            lappend data $pin
        }
    }
    set read_setup  [lindex [worst max -from $cell] 0]
    set write_setup [lindex [worst max -to $data] 0]
    set read_hold   [lindex [worst min -from $cell] 0]
    set write_hold  [lindex [worst min -to $data] 0]
    puts $out [format "%-8s %-6s %-40s %8s %10s %10s %10s %10s" $mode $corner $name \
        [join $arrivals /] $read_setup $write_setup $read_hold $write_hold]
}

# ---------------------------------------------------------------------------
# Clock arrival
# ---------------------------------------------------------------------------

proc spread {times} {
    if {[llength $times] == 0} {
        return [format "%4d %8s %8s %8s" 0 none none none]
    }
    set times [lsort -real $times]
    set count [llength $times]
    return [format "%4d %8.1f %8.1f %8.1f" $count [lindex $times 0] \
        [lindex $times [expr {$count / 2}]] [lindex $times end]]
}

puts $out ""
puts $out [format "%-8s %-6s %-22s %4s %8s %8s %8s" mode corner "clk pins" count min median max]
set flop_times {}
foreach pin [dict get $flops clk] {
    lappend flop_times {*}[pin_arrival $pin]
}
set macro_times {}
foreach pin $macro_clock_pins {
    lappend macro_times {*}[pin_arrival $pin]
}
set gate_times {}
foreach pin [get_pins -of_objects $gates -filter "name == CLK"] {
    lappend gate_times {*}[pin_arrival $pin]
}
set hit_times {}
foreach pin [get_pins {u_dtlb.result_hit*/CLK u_itlb.result_hit*/CLK}] {
    lappend hit_times {*}[pin_arrival $pin]
}
puts $out [format "%-8s %-6s %-22s %s" $mode $corner "flops" [spread $flop_times]]
puts $out [format "%-8s %-6s %-22s %s" $mode $corner "macros" [spread $macro_times]]
puts $out [format "%-8s %-6s %-22s %s" $mode $corner "macro clock gates" [spread $gate_times]]
puts $out [format "%-8s %-6s %-22s %s" $mode $corner "hit flops" [spread $hit_times]]
close $out
file rename -force $report.part $report
utl::report "Path groups: $mode at $corner written to $report"
