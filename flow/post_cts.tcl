# ---------------------------------------------------------------------------
# post_cts.tcl  Macro clocks, constraints on the built tree, repair
# ---------------------------------------------------------------------------

# Macro clock gates on the register tree
#
# Each gate first takes the clock from the net that drives the leaf buffer
# nearest to it, where its own delay into the macro is measured.
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_leaf_* $name] && ![string match *hclk* $name]} {
        lappend leaves $inst
    }
}
foreach gate $::macro_clock_gates {
    lassign [$gate getLocation] x y
    set nearest ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    [$gate findITerm CLK] connect [[$nearest findITerm A] getNet]
    utl::report [format "Clock tree: %s on %s, %.1f um from %s" [$gate getName] \
        [[[$nearest findITerm A] getNet] getName] [ord::dbu_to_microns $best] [$nearest getName]]
}

# Macro clock arrival
#
# On leaf nets the macros of clean-2 were clocked 45 ps after the median
# flop at WC, and the walk cache read into the walker kept 27 ps of setup.
# Each gate is moved to the net that brings its macro to the median flop
# arrival: of the clock buffers whose input lies within 10 ps of its target,
# the gate takes the input net of the nearest one.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

proc clock_arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set paths  [$vertex path_iterator rise max]
    set latest ""
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ clk \^ \(clock prop\)} [$path tag]]} {
            set time [expr {[$path arrival] * 1e12}]
            if {$latest eq "" || $time > $latest} {
                set latest $time
            }
        }
    }
    $paths finish
    return $latest
}

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}

set flop_times {}
foreach pin [all_registers -clock_pins] {
    if {[string match fake* [[[$pin instance] cell] name]]} continue
    lappend flop_times {*}[clock_arrival $pin]
}
set target [median $flop_times]

set buffers {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clkbuf_* $name] && ![string match *hclk* $name]} {
        set time [clock_arrival [sta::find_pin $name/A]]
        if {$time ne ""} {
            lappend buffers [list $inst $time]
        }
    }
}

set moves {}
foreach gate $::macro_clock_gates {
    set name [$gate getName]
    set macro_pin ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set macro_pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
    }
    set macro_time [expr {$macro_pin eq "" ? "" : [clock_arrival $macro_pin]}]
    set gate_time  [clock_arrival [sta::find_pin $name/CLK]]
    if {$macro_time eq "" || $gate_time eq "" || ![llength $buffers]} {
        utl::warn FLW 120 "Clock tree: $name has no clock arrival to match, left on its leaf net"
        continue
    }
    set wanted [expr {$target - ($macro_time - $gate_time)}]
    lassign [$gate getLocation] x y
    set chosen ""
    foreach entry $buffers {
        lassign $entry buffer time
        lassign [$buffer getLocation] buffer_x buffer_y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        set offset [expr {abs($time - $wanted)}]
        set cost [expr {$offset <= 10 ? $distance : 1e12 + $offset}]
        if {$chosen eq "" || $cost < $best} {
            set chosen $entry
            set best $cost
            set chosen_distance $distance
        }
    }
    lassign $chosen buffer time
    lappend moves [list $gate [[$buffer findITerm A] getNet] $wanted $time $chosen_distance]
}
foreach move $moves {
    lassign $move gate net wanted time distance
    [$gate findITerm CLK] disconnect
    [$gate findITerm CLK] connect $net
    utl::report [format "Clock tree: %s on %s, %.0f ps for %.0f ps, %.1f um" [$gate getName] \
        [$net getName] $time $wanted [ord::dbu_to_microns $distance]]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set macro_times {}
foreach gate $::macro_clock_gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            lappend macro_times {*}[clock_arrival [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
        }
    }
}
set macro_times [lsort -real $macro_times]
utl::report [format "Clock tree: macro clock pins at %.0f to %.0f ps, median %.0f, flops' median %.0f" \
    [lindex $macro_times 0] [lindex $macro_times end] [median $macro_times] $target]

# Port budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
estimate_parasitics -placement
report_clock_skew

# Setup and hold at the slow and the fast corner
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
