# ---------------------------------------------------------------------------
# views.tcl  Min and max timing models of the routed block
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

# ---------------------------------------------------------------------------
# Timing model
# ---------------------------------------------------------------------------

# The model's SDC is the final one without any set_driving_cell. The writer
# counts the clock port's driving cell into every arc, and a data port's into
# its setup arc, where the chip's own driver will stand.
read_sdc $views/frevo_mmu_model.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]
set written $::env(RESULTS_DIR)/frevo_mmu_$corner.lib
write_timing_model -scene $corner -library_name frevo_mmu_$corner $written

# ---------------------------------------------------------------------------
# Port timing
# ---------------------------------------------------------------------------

# Ports with arcs in the written model, and their clocks
proc model_ports {path} {
    set file [open $path]
    set text [read $file]
    close $file
    set ports {}
    set pin ""
    foreach line [split $text \n] {
        regexp {^\s*pin\("([^"]+)"\)} $line -> pin
        if {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
            dict set ports $pin $clock
        }
    }
    return $ports
}

# write_timing_model drops every set_timing_derate, so its setup and hold
# leave out the derates under which the block signs off. It builds its one
# clock-to-output arc on the longest path, so that arc also stands for the
# shortest, and on the output driver's delay into the lumped load, which
# leaves out the wire from that driver to the pin. Each port is timed here
# as the writer times it (zero delay from its clock, no uncertainty) to
# correct those arcs.
set ports [model_ports $written]

# The writer takes the load off the outputs while it times them, and the
# parasitics that it reduces meanwhile are not reduced again once the load is
# back. The SPEF is read again, so that each output is timed with its load.
read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef

# Each port at zero delay from its clock
set_clock_uncertainty 0 [all_clocks]
dict for {pin clock} $ports {
    set port [get_ports $pin]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
    } else {
        set_output_delay 0 -clock $clock $port
    }
}

proc port_slacks {ports} {
    set slacks {}
    dict for {pin clock} $ports {
        foreach figure {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
            dict set slacks $pin $figure [get_property [get_ports $pin] $figure]
        }
    }
    return $slacks
}

set derated [port_slacks $ports]
unset_timing_derate
set plain [port_slacks $ports]

# ---------------------------------------------------------------------------
# Min and max libraries
# ---------------------------------------------------------------------------

# Setup and hold move, in both libraries, by what the derates add to the
# port's own setup and hold. Clock to output stays underated, since the chip
# derates the model's arcs itself. Its table keeps the writer's slope, and
# moves so that at the block's own load (the pin's wire and the SDC's load)
# it gives the longest path in the max library and the shortest in the min
# library. Transitions stay those of the longest path.
proc table_value {index values load} {
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set i 0
    while {$i < [llength $index] - 2 && $load > [lindex $index $i+1]} {
        incr i
    }
    lassign [lrange $index $i $i+1] x0 x1
    lassign [lrange $values $i $i+1] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

proc table_shift {library arc index values plain derated} {
    lassign $arc pin clock type table capacitance
    if {[regexp {^(rise|fall)_constraint$} $table -> edge]} {
        switch -glob $type {
            setup_* { set figure slack_max_$edge }
            hold_*  { set figure slack_min_$edge }
            default { error "views: no rule for $type arcs ($pin)" }
        }
        set before [dict get $plain $pin $figure]
        set after  [dict get $derated $pin $figure]
        if {abs($before) > 1e20 || abs($after) > 1e20} {
            error "views: $pin has a $type arc but no $edge path at the port"
        }
        return [expr {$before - $after}]
    }
    if {![regexp {^cell_(rise|fall)$} $table -> edge]} {
        return 0
    }
    if {$type ne "rising_edge"} {
        error "views: no rule for $type arcs ($pin)"
    }
    if {$library eq "max"} {
        set period [get_property [get_clocks $clock] period]
        set arrival [expr {$period - [dict get $plain $pin slack_max_$edge]}]
    } else {
        set arrival [dict get $plain $pin slack_min_$edge]
    }
    if {abs($arrival) > 1e20} {
        error "views: $pin has a clock-to-output arc but no $edge path"
    }
    set external [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]]
    set load [expr {$capacitance + $external}]
    return [expr {$arrival - [table_value $index $values $load]}]
}

foreach library {min max} {
    set name frevo_mmu_${corner}_$library
    set input [open $written]
    set output [open $views/$name.lib w]
    set pin ""
    set related ""
    foreach line [split [read -nonewline $input] \n] {
        switch -regexp -matchvar match -- $line {
            {^library \(} {
                set line "library ($name) \{"
            }
            {^\s*pin\("([^"]+)"\)} {
                set pin [lindex $match 1]
                set related ""
            }
            {^\s*capacitance : ([-\d.]+);} {
                set capacitance [lindex $match 1]
            }
            {related_pin : "([^"]+)"} {
                set related [lindex $match 1]
            }
            {timing_type : (\w+)} {
                set type [lindex $match 1]
            }
            {^\s*(\w+)\(\w+\) \{} {
                set table [lindex $match 1]
                set index {}
            }
            {index_1\("([^"]+)"\)} {
                set index [split [string map {" " ""} [lindex $match 1]] ,]
            }
            {^(\s*values\(")([^"]+)("\);)$} {
                lassign $match unused head values tail
                set values [split $values ,]
                if {$related ne ""} {
                    set arc [list $pin $related $type $table $capacitance]
                    set shift [table_shift $library $arc $index $values $plain $derated]
                    if {$shift != 0} {
                        set values [lmap value $values {format %.5f [expr {$value + $shift}]}]
                        set line $head[join $values ,]$tail
                    }
                }
            }
        }
        puts $output $line
    }
    close $input
    close $output
    utl::report "Views: $name.lib written"
}
