# ---------------------------------------------------------------------------
# report_congestion.tcl  Routed layer usage and worst-path detours
# ---------------------------------------------------------------------------

# Run with the slow corner only, so that the worst paths are those of setup
# at SS.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FLOW_STAGE).odb $::env(FLOW_STAGE).sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/$::env(FLOW_STAGE).spef

set block  [ord::get_db_block]
set tech   [[ord::get_db] getTech]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set layers {M2 M3 M4 M5 M6 M7}
set mapped {M5 M6}

# ---------------------------------------------------------------------------
# Track grid and tiles
# ---------------------------------------------------------------------------

# A vertical layer's tracks run along y, a horizontal layer's along x. Each
# track is kept as its position across and the core span along it.
foreach name $layers {
    set layer [$tech findLayer $name]
    set grid  [$block findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        set positions [$grid getGridX]
        set low  [$core xMin]
        set high [$core xMax]
        set span [list [$core yMin] [$core yMax]]
    } else {
        set positions [$grid getGridY]
        set low  [$core yMin]
        set high [$core yMax]
        set span [list [$core xMin] [$core xMax]]
    }
    set tracks($name) [lmap position $positions {
        if {$position < $low || $position > $high} continue
        set position
    }]
    set track_span($name) $span
    set vertical($name) [expr {[$layer getDirection] eq "VERTICAL"}]
}

# Tiles of 8.64 um, 32 rows high, for the maps of M5 and M6
set tile [expr {round(8.64 * $dbu)}]
set tile_columns [expr {int(ceil(double([$core dx]) / $tile))}]
set tile_rows    [expr {int(ceil(double([$core dy]) / $tile))}]

# Adds a length along one track, or along one segment, to the tiles that it
# crosses.
proc add_to_tiles {array_name name across along0 along1} {
    upvar #0 $array_name tiles
    global core tile vertical
    if {$vertical($name)} {
        set column [expr {($across - [$core xMin]) / $tile}]
        set origin [$core yMin]
    } else {
        set row [expr {($across - [$core yMin]) / $tile}]
        set origin [$core xMin]
    }
    set position $along0
    while {$position < $along1} {
        set index [expr {($position - $origin) / $tile}]
        set next  [expr {min($along1, $origin + ($index + 1) * $tile)}]
        if {$vertical($name)} {
            set key $name,$column,$index
        } else {
            set key $name,$index,$row
        }
        if {![info exists tiles($key)]} {
            set tiles($key) 0
        }
        set tiles($key) [expr {$tiles($key) + $next - $position}]
        set position $next
    }
}

# ---------------------------------------------------------------------------
# Tracks lost to supply, reserve and macros
# ---------------------------------------------------------------------------

# A track is lost where a wire of the layer's own width on it would break the
# spacing rule to the shape. The rule is looked up at the shape's width and
# length, which gives wide straps their larger spacing.
proc block_tracks {kind name x0 y0 x1 y1} {
    global tracks vertical blocked tech
    if {![info exists tracks($name)]} {
        return
    }
    set layer [$tech findLayer $name]
    if {$vertical($name)} {
        lassign [list $x0 $x1 $y0 $y1] across0 across1 along0 along1
    } else {
        lassign [list $y0 $y1 $x0 $x1] across0 across1 along0 along1
    }
    set spacing [$layer getSpacing [expr {$across1 - $across0}] [expr {$along1 - $along0}]]
    set reach   [expr {$spacing + [$layer getWidth] / 2}]
    set index   [expr {max(0, [lsearch -integer -sorted -bisect $tracks($name) [expr {$across0 - $reach}]])}]
    set count   [llength $tracks($name)]
    for {} {$index < $count} {incr index} {
        set position [lindex $tracks($name) $index]
        if {$position >= $across1 + $reach} {
            break
        }
        if {$position > $across0 - $reach} {
            lappend blocked($name,$index) [list [expr {$along0 - $spacing}] [expr {$along1 + $spacing}] $kind]
        }
    }
}

# Supply straps, rails and via stacks
set via_extent [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia]} {
                block_tracks supply [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} {
                set via [$box getTechVia]
            }
            set via_name [$via getName]
            if {![dict exists $via_extent $via_name]} {
                set extent [dict create]
                foreach shape [$via getBoxes] {
                    set name [[$shape getTechLayer] getName]
                    if {$name ni $layers} {
                        continue
                    }
                    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    if {[dict exists $extent $name]} {
                        lassign [dict get $extent $name] a b c d
                        set rect [list [expr {min($a, [lindex $rect 0])}] [expr {min($b, [lindex $rect 1])}] \
                                       [expr {max($c, [lindex $rect 2])}] [expr {max($d, [lindex $rect 3])}]]
                    }
                    dict set extent $name $rect
                }
                dict set via_extent $via_name $extent
            }
            lassign [$box getViaXY] x y
            dict for {name rect} [dict get $via_extent $via_name] {
                lassign $rect a b c d
                block_tracks supply $name [expr {$x + $a}] [expr {$y + $b}] [expr {$x + $c}] [expr {$y + $d}]
            }
        }
    }
}

# Reserved M7 tracks and other block obstructions
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    block_tracks reserve [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The kit's macros obstruct their whole outline on each layer that they
# obstruct, so the outline stands for the obstruction.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set obstructed {}
    foreach shape [$master getObstructions] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getName] ni $obstructed} {
            lappend obstructed [$layer getName]
        }
    }
    foreach name $obstructed {
        block_tracks macro $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

# Lost length by kind, and free length per track and tile. Overlaps are
# merged, so each stretch of track is lost once, to the shape that reaches it
# first from the south or west. A track whose longest free stretch is under
# 5 um counts as chopped, because the pads of the supply via stacks leave it
# of no use to a long bus.
set chop_length [expr {5 * $dbu}]
foreach name $layers {
    foreach kind {supply reserve macro} {
        set lost($name,$kind) 0
    }
    set lost($name,all) 0
    set chopped($name)  0
    lassign $track_span($name) span0 span1
    set track_count [llength $tracks($name)]
    for {set index 0} {$index < $track_count} {incr index} {
        set position [lindex $tracks($name) $index]
        set free_start $span0
        set longest 0
        if {[info exists blocked($name,$index)]} {
            set reach $span0
            foreach interval [lsort -integer -index 0 $blocked($name,$index)] {
                lassign $interval start end kind
                set start [expr {max($start, $reach)}]
                set end   [expr {min($end, $span1)}]
                if {$end <= $start} {
                    continue
                }
                set lost($name,$kind) [expr {$lost($name,$kind) + $end - $start}]
                set lost($name,all)   [expr {$lost($name,all) + $end - $start}]
                set longest [expr {max($longest, $start - $free_start)}]
                if {$name in $mapped && $start > $free_start} {
                    add_to_tiles capacity $name $position $free_start $start
                }
                set free_start $end
                set reach $end
            }
        }
        set longest [expr {max($longest, $span1 - $free_start)}]
        if {$longest < $chop_length} {
            incr chopped($name)
        }
        if {$name in $mapped && $span1 > $free_start} {
            add_to_tiles capacity $name $position $free_start $span1
        }
    }
    set track_length($name) [expr {double($track_count) * ($span1 - $span0)}]
}

# ---------------------------------------------------------------------------
# Routed signal and clock wires
# ---------------------------------------------------------------------------

# Every segment of a routed net, clipped to the core. A via keeps the point
# and changes the layer, and a new path or junction starts afresh.
proc add_segment {net_name name xa ya xb yb} {
    global routed net_length mapped vertical core
    set xa [expr {min(max($xa, [$core xMin]), [$core xMax])}]
    set xb [expr {min(max($xb, [$core xMin]), [$core xMax])}]
    set ya [expr {min(max($ya, [$core yMin]), [$core yMax])}]
    set yb [expr {min(max($yb, [$core yMin]), [$core yMax])}]
    set length [expr {abs($xb - $xa) + abs($yb - $ya)}]
    if {$length == 0} {
        return
    }
    set routed($name) [expr {$routed($name) + $length}]
    if {![info exists net_length($net_name,$name)]} {
        set net_length($net_name,$name) 0
    }
    set net_length($net_name,$name) [expr {$net_length($net_name,$name) + $length}]
    if {$name ni $mapped} {
        return
    }
    # A wrong-way jog is booked in the column or row where it starts, which
    # holds for jogs shorter than a tile.
    if {$xa == $xb} {
        if {$vertical($name)} {
            add_to_tiles usage $name $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]
        } else {
            add_to_tiles usage $name [expr {min($ya, $yb)}] $xa [expr {$xa + $length}]
        }
    } else {
        if {$vertical($name)} {
            add_to_tiles usage $name [expr {min($xa, $xb)}] $ya [expr {$ya + $length}]
        } else {
            add_to_tiles usage $name $ya [expr {min($xa, $xb)}] [expr {max($xa, $xb)}]
        }
    }
}

foreach name $layers {
    set routed($name) 0
}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set net_name [$net getName]
    $decoder begin $wire
    set point {}
    set name {}
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} {
            break
        }
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            set next [lrange [$decoder getPoint] 0 1]
            if {[llength $point] && $name in $layers} {
                add_segment $net_name $name {*}$point {*}$next
            }
            set point $next
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set name [[$decoder getLayer] getName]
        } elseif {$opcode == $odb::dbWireDecoder_JUNCTION} {
            set name  [[$decoder getLayer] getName]
            set point [lrange [$decoder getPoint] 0 1]
        } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
            set name  [[$decoder getLayer] getName]
            set point {}
        }
    }
}

# ---------------------------------------------------------------------------
# Layer usage
# ---------------------------------------------------------------------------

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc percent {part whole} {
    if {$whole == 0} {
        return 0.0
    }
    expr {100.0 * $part / $whole}
}

puts ""
puts "Routed layer usage in the core (track length in mm, shares in % of it)"
puts [format "%-6s %-4s %7s %9s %8s %8s %8s %8s %9s %8s" \
    Layer Dir Tracks Length Supply Reserve Macro Chopped Routed Usage]
foreach name $layers {
    set free [expr {$track_length($name) - $lost($name,all)}]
    puts [format "%-6s %-4s %7d %9.1f %7.1f%% %7.1f%% %7.1f%% %7.1f%% %9.1f %7.1f%%" \
        $name [expr {$vertical($name) ? "V" : "H"}] [llength $tracks($name)] \
        [expr {[um $track_length($name)] / 1000}] \
        [percent $lost($name,supply) $track_length($name)] \
        [percent $lost($name,reserve) $track_length($name)] \
        [percent $lost($name,macro) $track_length($name)] \
        [percent $chopped($name) [llength $tracks($name)]] \
        [expr {[um $routed($name)] / 1000}] [percent $routed($name) $free]]
}
puts "Usage is routed length over the track length that is left free. Chopped"
puts "tracks have no free stretch of 5 um."

# Global route figures of the same build, for comparison
set grt_log $::env(LOG_DIR)/5_1_grt.log
puts ""
if {[file exists $grt_log]} {
    set log [open $grt_log]
    set printing 0
    while {[gets $log line] >= 0} {
        if {[string match "*Final congestion report*" $line]} {
            set printing 1
        }
        if {$printing} {
            puts $line
        }
        if {$printing && [string match "Total*" $line]} {
            break
        }
    }
    close $log
    if {!$printing} {
        puts "No congestion report in $grt_log"
    }
} else {
    puts "Global route log $grt_log not found"
}

# ---------------------------------------------------------------------------
# Tile maps of M5 and M6
# ---------------------------------------------------------------------------

# One digit per tile of 8.64 um, the usage of its free track length in tenths
# (9 for 90% or more), north row first. A dot is a tile without free track.
foreach name $mapped {
    set ranked {}
    puts ""
    puts "$name usage by tile, north up"
    for {set row [expr {$tile_rows - 1}]} {$row >= 0} {incr row -1} {
        set line ""
        for {set column 0} {$column < $tile_columns} {incr column} {
            set key $name,$column,$row
            if {![info exists capacity($key)] || $capacity($key) == 0} {
                append line .
                continue
            }
            set used 0
            if {[info exists usage($key)]} {
                set used $usage($key)
            }
            set share [expr {double($used) / $capacity($key)}]
            append line [expr {min(9, int(10 * $share))}]
            lappend ranked [list $share $column $row]
        }
        puts "  $line"
    }
    puts "Busiest $name tiles (lower left corner in um)"
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
        lassign $entry share column row
        puts [format "  %6.1f %6.1f  %5.1f%%" \
            [um [expr {[$core xMin] + $column * $tile}]] [um [expr {[$core yMin] + $row * $tile}]] \
            [expr {100 * $share}]]
    }
}

# ---------------------------------------------------------------------------
# Worst paths
# ---------------------------------------------------------------------------

# Span of a net's pins across x and y
proc pin_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
            lappend xs $x
            lappend ys $y
        }
    }
    if {[llength $xs] < 2} {
        return {0 0}
    }
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
         [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc net_routed {net_name {only {}}} {
    global net_length layers
    set total 0
    foreach name [expr {[llength $only] ? $only : $layers}] {
        if {[info exists net_length($net_name,$name)]} {
            set total [expr {$total + $net_length($net_name,$name)}]
        }
    }
    return $total
}

# The data nets of a path from launch to capture, one per stage. The path
# lists its pins from the endpoint back to the clock port, so the list is
# reversed and the clock network left out.
proc path_nets {path_end} {
    set nets {}
    foreach pin [lreverse [[$path_end path] pins]] {
        if {[sta::pin_direction $pin] ne "input" || [sta::is_clock $pin]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc report_paths {title path_ends} {
    global net_seen
    puts ""
    puts $title
    puts [format "%3s %8s %5s %8s %8s %6s %7s %7s %6s  %s" \
        Path Slack Nets Routed HPWL Ratio M5 M6 Worst Endpoint]
    set index 0
    foreach path_end $path_ends {
        incr index
        set routed 0
        set hpwl   0
        set m5     0
        set m6     0
        set worst  0
        set nets   [path_nets $path_end]
        foreach net $nets {
            set net_name [$net getName]
            set net_hpwl [tcl::mathop::+ {*}[pin_span $net]]
            set length   [net_routed $net_name]
            set routed [expr {$routed + $length}]
            set hpwl   [expr {$hpwl + $net_hpwl}]
            set m5     [expr {$m5 + [net_routed $net_name M5]}]
            set m6     [expr {$m6 + [net_routed $net_name M6]}]
            if {$net_hpwl > 0} {
                set worst [expr {max($worst, double($length) / $net_hpwl)}]
            }
            set net_seen($net_name) $net
        }
        puts [format "%3d %8s %5d %8.1f %8.1f %6.2f %7.1f %7.1f %6.2f  %s" \
            $index [sta::format_time [$path_end slack] 4] [llength $nets] [um $routed] [um $hpwl] \
            [expr {$hpwl > 0 ? double($routed) / $hpwl : 0}] [um $m5] [um $m6] $worst \
            [get_full_name [[$path_end vertex] pin]]]
    }
    puts "Routed, HPWL, M5 and M6 are sums over the path's nets in um. Worst is the"
    puts "largest ratio of routed length to HPWL among them."
}

# The count is per path group, so the worst 20 are taken across the groups.
set worst_paths [lrange [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack] 0 19]
report_paths "Worst 20 setup paths, one per endpoint" $worst_paths

# The next search frees these path ends, so the worst path's nets are kept now.
set worst_nets [path_nets [lindex $worst_paths 0]]
set worst_end  [[[lindex $worst_paths 0] vertex] pin]

set fill_paths [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -from [get_cells u_walker.cache_pick*] -to [get_cells {u_walker.fill_va* u_walker.fill_ctx*}]]
report_paths "Walker fill paths, cache_pick to fill_va and fill_ctx" $fill_paths

# ---------------------------------------------------------------------------
# Nets of the worst path and M5 or M6 nets of both sets
# ---------------------------------------------------------------------------

# Excess is the routed length across each direction beyond the pins' span
# (M3, M5, M7 against DY and M2, M4, M6 against DX). It is zero for a two-pin
# net routed without a detour.
proc report_nets {title nets} {
    global net_length layers
    puts ""
    puts $title
    puts [format "%5s %7s %7s %8s %6s %8s %8s  %-28s %s" \
        Pins DX DY Routed Ratio "V excess" "H excess" Net Layers]
    foreach net $nets {
        set net_name [$net getName]
        lassign [pin_span $net] dx dy
        set length [net_routed $net_name]
        set by_layer {}
        foreach name $layers {
            if {[info exists net_length($net_name,$name)]} {
                lappend by_layer [format "%s %.1f" $name [um $net_length($net_name,$name)]]
            }
        }
        puts [format "%5d %7.1f %7.1f %8.1f %6.2f %8.1f %8.1f  %-28s %s" \
            [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] [um $dx] [um $dy] [um $length] \
            [expr {$dx + $dy > 0 ? double($length) / ($dx + $dy) : 0}] \
            [um [expr {[net_routed $net_name {M3 M5 M7}] - $dy}]] \
            [um [expr {[net_routed $net_name {M2 M4 M6}] - $dx}]] \
            $net_name [join $by_layer ", "]]
    }
}

report_nets "Nets of the worst path, launch to capture (lengths in um)" $worst_nets

# Input pins show each net's wire delay on its own line.
puts ""
report_checks -path_delay max -to $worst_end -format full -fields {input_pin fanout capacitance slew} -digits 4

set upper {}
foreach net_name [lsort [array names net_seen]] {
    if {[net_routed $net_name {M5 M6}] > 0} {
        lappend upper $net_seen($net_name)
    }
}
report_nets "Nets of both path sets that use M5 or M6 (lengths in um)" $upper
