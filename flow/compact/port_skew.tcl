# ---------------------------------------------------------------------------
# port_skew.tcl  Port registers of clk brought near their mean clock arrival
# ---------------------------------------------------------------------------

# Not yet called by the flow. Sourced by hand after the tree is built and
# the macro clock gates are placed (run compact-1), it found the port
# registers of clk within 8.5 ps of their mean with placement parasitics and
# moved none, while sign-off found the walker's l2_rsp_data registers up to
# 76 ps after the mean on the routed block (limit 62.5 ps). Each port register
# further than port_skew_limit from the mean is moved to the nearest clock
# buffer net whose arrival, with the register's own wire delay, lands within
# port_skew_window of the mean and port_skew_reach of the register.
# Needs clock_arrival from flow/post_cts.tcl.
set port_skew_limit  30.0
set port_skew_window 10.0
set port_skew_reach  40.0

proc port_skew_registers {} {
    set registers {}
    foreach port [get_ports -quiet {if_* ls_* l2_*}] {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set ends [find_timing_paths -from $port -path_delay max -group_path_count 64 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint]
            foreach end $ends {
                set pin [get_property $end endpoint]
                lappend registers [get_full_name [get_cells -of_objects $pin]]
            }
        } else {
            set ends [find_timing_paths -to $port -path_delay max -group_path_count 64 \
                          -endpoint_path_count 64]
            foreach end $ends {
                set pin [get_property $end startpoint]
                if {[get_property $pin is_port]} continue
                lappend registers [get_full_name [get_cells -of_objects $pin]]
            }
        }
    }
    set result {}
    foreach name [lsort -unique $registers] {
        set pin [sta::find_pin $name/CLK]
        if {$pin eq "NULL" || $pin eq ""} continue
        set time [clock_arrival $pin]
        if {$time ne ""} {
            lappend result [list $name $time]
        }
    }
    return $result
}

proc port_skew_spread {registers} {
    set sum 0
    foreach entry $registers { set sum [expr {$sum + [lindex $entry 1]}] }
    set mean [expr {$sum / [llength $registers]}]
    set worst 0
    set where ""
    foreach entry $registers {
        set off [expr {abs([lindex $entry 1] - $mean)}]
        if {$off > $worst} { set worst $off; set where [lindex $entry 0] }
    }
    return [list $mean $worst $where]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
set registers [port_skew_registers]
if {[llength $registers] < 100} {
    utl::error FLW 960 "Port skew: only [llength $registers] port registers of clk found"
}
lassign [port_skew_spread $registers] mean worst where
utl::report [format "Port skew: %d port registers of clk, mean %.1f ps, worst %.1f ps from it (%s)" \
    [llength $registers] $mean $worst $where]

# Clock buffer nets of clk with their arrival at the driver's output
set nets {}
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![string match clkbuf_* $name] || [string match *hclk* $name]} continue
    set time [clock_arrival [sta::find_pin $name/Y]]
    set net [[$inst findITerm Y] getNet]
    if {$time ne "" && $net ne "NULL"} {
        lassign [$inst getLocation] x y
        lappend nets [list $net $time $x $y]
    }
}

set moves {}
foreach entry $registers {
    lassign $entry name time
    if {abs($time - $mean) <= $port_skew_limit} continue
    set inst [[ord::get_db_block] findInst $name]
    set clock_term [$inst findITerm CLK]
    set current [$clock_term getNet]
    # The register's own delay past its net's driver
    set driver_time ""
    foreach candidate $nets {
        if {[lindex $candidate 0] eq $current} { set driver_time [lindex $candidate 1] }
    }
    if {$driver_time eq ""} {
        utl::warn FLW 961 "Port skew: $name is not on a clock buffer net, left"
        continue
    }
    set own [expr {$time - $driver_time}]
    lassign [$inst getLocation] x y
    set chosen ""
    foreach candidate $nets {
        lassign $candidate net net_time net_x net_y
        if {$net eq $current} continue
        if {abs($net_time + $own - $mean) > $port_skew_window} continue
        set distance [expr {abs($net_x - $x) + abs($net_y - $y)}]
        if {$chosen eq "" || $distance < $best} {
            set chosen $net
            set best $distance
            set chosen_time $net_time
        }
    }
    if {$chosen eq "" || [ord::dbu_to_microns $best] > $port_skew_reach} {
        utl::warn FLW 962 [format "Port skew: no clock net for %s (%.0f ps) within %.0f um" $name $time $port_skew_reach]
        continue
    }
    lappend moves [list $clock_term $chosen $name $time $chosen_time $best]
}
foreach move $moves {
    lassign $move clock_term net name time net_time distance
    $clock_term disconnect
    $clock_term connect $net
    utl::report [format "Port skew: %s from %.0f ps to %s (%.0f ps at its driver), %.1f um" \
        $name $time [$net getName] $net_time [ord::dbu_to_microns $distance]]
}

estimate_parasitics -placement
sta::worst_slack_cmd max
lassign [port_skew_spread [port_skew_registers]] mean worst where
utl::report [format "Port skew: %d registers moved; worst %.1f ps from the mean of %.1f ps (%s)" \
    [llength $moves] $worst $mean $where]
