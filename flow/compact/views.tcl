# ---------------------------------------------------------------------------
# views.tcl  Min and max timing models of the compact block
# ---------------------------------------------------------------------------

# One corner a session: with both loaded, the fast model takes the slow
# corner's clock-to-output. VIEW_CORNER names the corner, and only that
# corner's Liberty files are read.
set corner $::env(VIEW_CORNER)
set views  $::env(VIEW_DIR)
set spef   $::env(RESULTS_DIR)/6_final.spef
define_corners $corner
foreach lib $::env(${corner}_LIB_FILES) {
    read_liberty -corner $corner $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

# ---------------------------------------------------------------------------
# Written model
# ---------------------------------------------------------------------------

# The model's SDC is the final one without any set_driving_cell. The writer
# counts the clock port's driving cell into every arc, and a data port's into
# its setup arc, where the chip's own driver will stand.
read_sdc $views/frevo_mmu_model.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $spef

# write_timing_model counts the source latency into the model.
set_clock_latency -source 0 [all_clocks]
set written $::env(RESULTS_DIR)/frevo_mmu_$corner.lib
write_timing_model -scene $corner -library_name frevo_mmu_$corner $written

set file [open $written]
set lines [split [read -nonewline $file] \n]
close $file

# Ports with arcs and their clocks, and the load index of the template
set ports {}
set index {}
set pin ""
foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    if {[regexp {related_pin : "([^"]+)"} $line -> clock]} {
        dict set ports $pin $clock
    }
    if {$index eq "" && [regexp {index_1\("([^"]+)"\)} $line -> points]} {
        set index [split [string map {" " ""} $points] ,]
    }
}
if {[llength $index] < 2} {
    error "views: no load index in $written"
}

# ---------------------------------------------------------------------------
# Block timing over the load range
# ---------------------------------------------------------------------------

# Each port is timed as the writer times it: zero delay from its clock, no
# uncertainty, the block's own derates.
set_clock_uncertainty 0 [all_clocks]
set inputs  {}
set outputs {}
dict for {pin clock} $ports {
    set port [get_ports $pin]
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock $clock $port
        lappend inputs $pin
    } else {
        set_output_delay 0 -clock $clock $port
        lappend outputs $pin
    }
}

# An output's timing depends on its own load alone where its net holds only
# its driver and the port. The outputs can then take different loads at once.
set block [ord::get_db_block]
foreach pin $outputs {
    set net [[$block findBTerm $pin] getNet]
    if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]] != 1} {
        error "views: the net of output $pin has other loads"
    }
}

# The chip derates the model's arcs by the specification's 5%. Clock to
# output is the block's derated arrival divided by that derate, so that the
# chip gets the block's own figure back. No derate in the block is milder,
# so the value never lies below the underated arrival (above it for min).
set late  1.05
set early 0.95

# ---------------------------------------------------------------------------
# Interpolation bound
# ---------------------------------------------------------------------------

# The model interpolates linearly between index points, and the block's
# curve bends between them. Between two timed loads, the curve leaves their
# chord by at most the interval's width times the larger slope change at its
# ends. That covers a constant curvature, and one kink or step inside the
# interval (a driver table's breakpoint, or its end, past which the delay
# calculator jumps by up to 7 ps).
proc allowances {loads values} {
    set count [llength $loads]
    set slopes {}
    for {set j 0} {$j < $count - 1} {incr j} {
        lappend slopes [expr {([lindex $values $j+1] - [lindex $values $j])
                              / ([lindex $loads $j+1] - [lindex $loads $j])}]
    }
    set bends 0
    for {set j 1} {$j < $count - 1} {incr j} {
        lappend bends [expr {abs([lindex $slopes $j] - [lindex $slopes $j-1])}]
    }
    lappend bends 0
    set result {}
    for {set j 0} {$j < $count - 1} {incr j} {
        lappend result [expr {([lindex $loads $j+1] - [lindex $loads $j])
                              * max([lindex $bends $j], [lindex $bends $j+1])}]
    }
    return $result
}

# Largest distance of the block beyond the model's chord, for each interval
# between two timed loads, and the part of it that a load timed inside the
# interval could remove. Side is 1 for the max library, which lies on or
# above the block, and -1 for the min library. Delay and transition never
# fall as the load grows, so the curve also stays between its values at the
# interval's ends, which bounds a step more closely.
proc interval_bounds {loads values index side} {
    set allowed [allowances $loads $values]
    set bounds {}
    foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
        set first [lsearch -exact -real $loads $low]
        set last  [lsearch -exact -real $loads $high]
        set y0 [lindex $values $first]
        set y1 [lindex $values $last]
        for {set j $first} {$j < $last} {incr j} {
            set gaps {}
            set chords {}
            foreach k [list $j [expr {$j + 1}]] {
                set chord [expr {$y0 + ([lindex $loads $k] - $low) * ($y1 - $y0) / ($high - $low)}]
                lappend chords $chord
                lappend gaps [expr {$side * ([lindex $values $k] - $chord)}]
            }
            set gap [tcl::mathfunc::max {*}$gaps]
            set bound [expr {$gap + [lindex $allowed $j]}]
            lassign [lrange $values $j $j+1] start end
            if {$start <= $end} {
                set reach [expr {$side > 0 ? $end - [tcl::mathfunc::min {*}$chords]
                                           : [tcl::mathfunc::max {*}$chords] - $start}]
                set bound [expr {min($bound, $reach)}]
            }
            lappend bounds [list $bound [expr {$bound - max($gap, 0)}]]
        }
    }
    return $bounds
}

# Table values at the index points. Both ends of each index interval move
# out by the largest bound inside it.
proc bound_table {loads values index side} {
    set bounds [interval_bounds $loads $values $index $side]
    set margins {}
    foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
        set first [lsearch -exact -real $loads $low]
        set last  [lsearch -exact -real $loads $high]
        set margin 0
        foreach pair [lrange $bounds $first $last-1] {
            set margin [expr {max($margin, [lindex $pair 0])}]
        }
        lappend margins $margin
    }

    set table {}
    foreach point $index left [list 0 {*}$margins] right [list {*}$margins 0] {
        set value [lindex $values [lsearch -exact -real $loads $point]]
        lappend table [expr {$value + $side * max($left, $right)}]
    }
    return $table
}

# ---------------------------------------------------------------------------
# Load sweep
# ---------------------------------------------------------------------------

# Every output is timed at each index point and three loads between each
# two. Each further step halves, for every output, the interval whose bound
# on clock to output a load inside it could lower most, until none could
# gain more than the comparison's tolerance of 0.01 ps. Intervals narrower
# than 0.05 fF are left as they are.
set shared {}
foreach low [lrange $index 0 end-1] high [lrange $index 1 end] {
    for {set quarter 0} {$quarter < 4} {incr quarter} {
        lappend shared [format %.6f [expr {$low + $quarter * ($high - $low) / 4}]]
    }
}
lappend shared [format %.6f [lindex $index end]]
set refinements 24

proc next_load {timing pin index} {
    set loads [lsort -real [dict keys [dict get $timing [list $pin cell_rise max]]]]
    set largest 0.01
    set next ""
    foreach table {cell_rise cell_fall} {
        foreach library {max min} side {1 -1} {
            set curve [dict get $timing [list $pin $table $library]]
            set bounds [interval_bounds $loads [lmap load $loads {dict get $curve $load}] $index $side]
            foreach low [lrange $loads 0 end-1] high [lrange $loads 1 end] pair $bounds {
                set excess [lindex $pair 1]
                if {$excess > $largest && $high - $low >= 0.05} {
                    set largest $excess
                    set next [format %.6f [expr {($low + $high) / 2}]]
                }
            }
        }
    }
    return $next
}

# Parasitics reduced at one load are kept when set_load changes it, which
# left arrivals of the first load in place. The SPEF is therefore read again
# at every step, which takes about 12 s.
set timing {}
set constraints {}
for {set step 0} {$step < [llength $shared] + $refinements} {incr step} {
    set assigned {}
    foreach pin $outputs {
        if {$step < [llength $shared]} {
            dict set assigned $pin [lindex $shared $step]
        } else {
            set load [next_load $timing $pin $index]
            if {$load ne ""} {
                dict set assigned $pin $load
            }
        }
    }
    if {[dict size $assigned] == 0} {
        break
    }
    dict for {pin load} $assigned {
        set_load $load [get_ports $pin]
    }
    read_spef -corner $corner $spef

    dict for {pin load} $assigned {
        set port [get_ports $pin]
        set period [get_property [get_clocks [dict get $ports $pin]] period]
        foreach edge {rise fall} {
            set slack_max [get_property $port slack_max_$edge]
            set slack_min [get_property $port slack_min_$edge]
            if {abs($slack_max) > 1e20 || abs($slack_min) > 1e20} {
                error "views: $pin has no $edge path at $load fF"
            }
            dict set timing [list $pin cell_$edge max] $load [expr {($period - $slack_max) / $late}]
            dict set timing [list $pin cell_$edge min] $load [expr {$slack_min / $early}]
            dict set timing [list $pin ${edge}_transition max] $load [get_property $port slew_max_$edge]
            dict set timing [list $pin ${edge}_transition min] $load [get_property $port slew_min_$edge]
        }
    }

    # Setup and hold keep the worst over the steps.
    foreach pin $inputs {
        set port [get_ports $pin]
        set period [get_property [get_clocks [dict get $ports $pin]] period]
        foreach edge {rise fall} {
            set slack_max [get_property $port slack_max_$edge]
            set slack_min [get_property $port slack_min_$edge]
            foreach {kind value} [list setup [expr {$period - $slack_max}] hold [expr {-$slack_min}]] {
                if {abs($value) > 1e20} continue
                set key [list $pin $kind $edge]
                if {![dict exists $constraints $key] || $value > [dict get $constraints $key]} {
                    dict set constraints $key $value
                }
            }
        }
    }
}
utl::report "Views: block timed in $step steps, [llength $shared] of them at the same loads for every output"

# ---------------------------------------------------------------------------
# Min and max libraries
# ---------------------------------------------------------------------------

# Clock to output and transition tables hold the block's own figures at the
# output's external load, the pin's wire included, so an output pin's own
# capacitance becomes zero. The chip then reads the table at its own load,
# whether or not its timer adds the pin capacitance. Setup and hold are the
# block's derated figures, the same in both libraries.
foreach library {min max} {
    set side [expr {$library eq "max" ? 1 : -1}]
    set name frevo_mmu_${corner}_$library
    set output [open $views/$name.lib w]
    set pin ""
    set related ""
    set tables 0
    set largest {delay {0 none} transition {0 none}}
    foreach line $lines {
        switch -regexp -matchvar match -- $line {
            {^library \(} {
                set line "library ($name) \{"
            }
            {^\s*bus\(} {
                set pin ""
            }
            {^\s*pin\("([^"]+)"\)} {
                set pin [lindex $match 1]
                set related ""
            }
            {^(\s*capacitance : )[-\d.]+;} {
                if {$pin in $outputs} {
                    set line "[lindex $match 1]0.0000;"
                }
            }
            {related_pin : "([^"]+)"} {
                set related [lindex $match 1]
            }
            {timing_type : (\w+)} {
                set type [lindex $match 1]
            }
            {^\s*(\w+)\(\w+\) \{} {
                set table [lindex $match 1]
            }
            {index_1\("([^"]+)"\)} {
                set points [split [string map {" " ""} [lindex $match 1]] ,]
                if {$points ne $index} {
                    error "views: $pin $table has index $points, not the template's"
                }
            }
            {^(\s*values\(")([^"]+)("\);)$} {
                lassign $match unused head values tail
                if {$related eq ""} {
                    # clock tree paths of the clock pins stay as written
                } elseif {$type eq "rising_edge" && [dict exists $timing [list $pin $table $library]]} {
                    set curve [dict get $timing [list $pin $table $library]]
                    set loads [lsort -real [dict keys $curve]]
                    set bounded [bound_table $loads [lmap load $loads {dict get $curve $load}] $index $side]
                    set kind [expr {[string match cell_* $table] ? "delay" : "transition"}]
                    foreach point $index value $bounded {
                        set margin [expr {abs($value - [dict get $curve [format %.6f $point]])}]
                        if {$margin > [lindex [dict get $largest $kind] 0]} {
                            dict set largest $kind [list $margin "$pin $table at $point fF"]
                        }
                    }
                    set line $head[join [lmap value $bounded {format %.5f $value}] ,]$tail
                    incr tables
                } elseif {[regexp {^(setup|hold)_rising$} $type -> kind]
                          && [regexp {^(rise|fall)_constraint$} $table -> edge]} {
                    set key [list $pin $kind $edge]
                    if {![dict exists $constraints $key]} {
                        error "views: $pin has a $type arc but no $edge path at the port"
                    }
                    set line $head[format %.5f [dict get $constraints $key]]$tail
                    incr tables
                } else {
                    error "views: no rule for the $table table of $type arcs ($pin)"
                }
            }
        }
        puts $output $line
    }
    close $output
    utl::report "Views: $name.lib written, $tables tables"
    dict for {kind worst} $largest {
        utl::report [format "Views: largest %s margin %.3f ps (%s)" $kind {*}$worst]
    }
}
