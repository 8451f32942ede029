# ---------------------------------------------------------------------------
# eco_route_keep.tcl  ECO route of changed nets, other wires kept
# ---------------------------------------------------------------------------

# The detailed router moves the wires of neighbouring nets whatever their
# wire type, so the nets that keep their wires become special nets for the
# route. That is done in a session that read the DEF, because the same
# conversion on a database read from the .odb has crashed (sign-off closing
# notes, ECOs). The wiring of the changed nets is then spliced into the
# patched DEF, and a fresh session builds the result from that DEF.

foreach name {ECO_PATCHED_ODB ECO_ROUTE_NETS ECO_WORK_DIR ECO_ROUTED_ODB
              TECH_LEF SC_LEF MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "ECO: $name is not set"
    }
}

set script_file [file normalize [info script]]
set flow_dir    [file dirname $script_file]
set work_dir    [file normalize $::env(ECO_WORK_DIR)]
file mkdir $work_dir

set patched_def   $work_dir/eco_patched.def
set route_def     $work_dir/eco_route_input.def
set route_list    $work_dir/eco_route_list.txt
set routed_def    $work_dir/eco_routed.def
set spliced_def   $work_dir/eco_spliced.def
set result_def    $work_dir/eco_result.def
set result_odb    $work_dir/eco_result.odb
set net_list      $work_dir/eco_route_nets.txt
set clock_list    $work_dir/eco_clock_nets.txt
set drc_report    $work_dir/eco_route_drc.rpt
set blocking_list $work_dir/eco_blocking_nets.txt
set released_list $work_dir/eco_released_nets.txt
set check_list    $work_dir/eco_check_nets.txt
set check_routed  $work_dir/eco_check_routed.txt
set check_report  $work_dir/eco_check.txt
set check_boxes   $work_dir/eco_check_boxes.txt
set blockage_list $work_dir/eco_blockages.txt
set blocking_boxes $work_dir/eco_blocking_boxes.txt

set step [expr {[info exists ::env(ECO_ROUTE_STEP)] ? $::env(ECO_ROUTE_STEP) : "all"}]
set step_start [clock seconds]

proc eco_step {name} {
    set now [clock seconds]
    utl::report [format "ECO step %-22s %6.1f min" $name [expr {($now - $::step_start) / 60.0}]]
    set ::step_start $now
}

# Wire decoder opcodes by name
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
    set opcode_name([set ::odb::dbWireDecoder_$name]) $name
}

proc read_names {file} {
    set stream [open $file]
    set names {}
    foreach line [split [read $stream] \n] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend names $line
        }
    }
    close $stream
    return $names
}

proc read_libraries {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    if {[info exists ::env(ADDITIONAL_LEFS)]} {
        foreach lef $::env(ADDITIONAL_LEFS) {
            read_lef $lef
        }
    }
}

proc is_signal {net} {
    return [expr {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}}]
}

proc pin_count {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
}

# Child sessions share this script and their output goes to the log too
proc run_session {name command} {
    set log $::work_dir/eco_$name.log
    if {[catch {exec {*}$command |& tee $log >@ stdout 2>@ stderr} message]} {
        error "ECO: $name session failed, see $log: $message"
    }
}

proc openroad_session {step log} {
    set ::env(ECO_ROUTE_STEP) $step
    set executable [expr {[info exists ::env(OPENROAD_EXE)] ? $::env(OPENROAD_EXE) : "openroad"}]
    run_session $log [list $executable -exit -no_splash -threads [ord::thread_count] $::script_file]
}

# Appends to a list file the names that it lacks, and returns those
proc add_names {file names} {
    set present [expr {[file exists $file] ? [read_names $file] : {}}]
    set added {}
    foreach name $names {
        if {$name ni $present && $name ni $added} {
            lappend added $name
        }
    }
    if {[llength $added] > 0} {
        set stream [open $file a]
        puts $stream [join $added \n]
        close $stream
    }
    return $added
}

proc splice_command {mode args} {
    return [list python3 [file join $::flow_dir eco_splice.py] $mode {*}$args]
}

# ---------------------------------------------------------------------------
# Export: the patched database as DEF
# ---------------------------------------------------------------------------

proc export_patched {} {
    read_db $::env(ECO_PATCHED_ODB)
    set block [ord::get_db_block]

    # Listed nets by their stored names, which escape bus brackets
    set listed [dict create]
    foreach name [read_names $::env(ECO_ROUTE_NETS)] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        if {$net eq "NULL"} {
            error "ECO: net $name of $::env(ECO_ROUTE_NETS) is not in the database"
        }
        if {![is_signal $net]} {
            error "ECO: net [$net getName] is a supply or special net"
        }
        dict set listed [$net getName] $net
    }
    if {[dict size $listed] == 0} {
        error "ECO: $::env(ECO_ROUTE_NETS) names no net"
    }

    # A listed net that still has wires is routed again from scratch
    set cleared 0
    dict for {name net} $listed {
        if {[set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
            incr cleared
        }
    }
    if {$cleared > 0} {
        utl::report "ECO export: $cleared listed nets still had wires, which were removed"
    }

    # Every other net with two pins or more must arrive routed
    set held 0
    set open {}
    foreach net [$block getNets] {
        if {![is_signal $net] || [dict exists $listed [$net getName]]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            incr held
        } elseif {[pin_count $net] > 1} {
            lappend open [$net getName]
        }
    }
    if {[llength $open] > 0} {
        error "ECO: [llength $open] unlisted nets have no wires, such as [lrange $open 0 4]"
    }

    set clocks {}
    dict for {name net} $listed {
        if {[$net getSigType] eq "CLOCK"} {
            lappend clocks $name
        }
    }
    foreach {file names} [list $::net_list [dict keys $listed] $::clock_list $clocks] {
        set stream [open $file w]
        puts $stream [join [lsort $names] \n]
        close $stream
    }
    write_def $::patched_def
    utl::report "ECO export: [dict size $listed] nets to route, $held nets held"
}

# ---------------------------------------------------------------------------
# Route: held nets as special wires, changed nets routed
# ---------------------------------------------------------------------------

# Patches (RECT in a DEF path) of every net, in absolute coordinates. The
# wire decoder gives no patch coordinates in Tcl, so they are read from the
# DEF text, where the writer gives each one a path of its own.
proc def_patches {def} {
    set patches [dict create]
    set stream [open $def]
    set in_nets 0
    set name ""
    while {[gets $stream line] >= 0} {
        if {!$in_nets} {
            set in_nets [regexp {^NETS } $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> name]} {
            continue
        }
        if {[string first RECT $line] < 0} {
            continue
        }
        if {![regexp {^\s*(?:\+ ROUTED|NEW) (\S+) (?:TAPER )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)\s*;?\s*$} \
                $line -> layer x y dx1 dy1 dx2 dy2]} {
            error "ECO: patch of net $name not understood: [string trim $line]"
        }
        dict lappend patches $name [list $layer [expr {$x + $dx1}] [expr {$y + $dy1}] \
            [expr {$x + $dx2}] [expr {$y + $dy2}]]
    }
    close $stream
    return $patches
}

proc hold_wires {block patches} {
    set tech     [ord::get_db_tech]
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set segment  [odb::dbWirePathShape]
    set decoder  [odb::dbWireDecoder]
    set nets   0
    set shapes 0
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {![is_signal $net] || $wire eq "NULL"} {
            continue
        }
        set name  [$net getName]
        set swire [odb::dbSWire_create $net ROUTED]

        # Segments and vias, with extensions and widths as the wire has them
        set vias 0
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $segment]} {
                set shape [$segment cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    set box [$via getBBox]
                    odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                        [expr {[$shape yMin] - [$box yMin]}] NONE
                    incr vias
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
                incr shapes
            }
        }
        set net_patches [expr {[dict exists $patches $name] ? [dict get $patches $name] : {}}]
        foreach patch $net_patches {
            lassign $patch layer x1 y1 x2 y2
            odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            incr shapes
        }

        # The path iterator skips patches, so vias and patches are counted
        # against the decoder to catch any other shape that it might skip.
        set decoded_vias 0
        set decoded_patches 0
        $decoder begin $wire
        while {[set opcode $::opcode_name([$decoder next])] ne "END_DECODE"} {
            switch $opcode {
                VIA - TECH_VIA { incr decoded_vias }
                RECT           { incr decoded_patches }
                VWIRE          { error "ECO: net $name has a virtual wire" }
            }
        }
        if {$decoded_vias != $vias || $decoded_patches != [llength $net_patches]} {
            error "ECO: net $name has $decoded_vias vias and $decoded_patches patches,\
                but $vias and [llength $net_patches] were copied"
        }

        odb::dbWire_destroy $wire
        $net setSpecial
        incr nets
    }
    utl::report "ECO hold: $nets nets turned special with $shapes shapes"
}

proc route_changed {} {
    set clocks [read_names $::clock_list]
    if {[llength $clocks] > 0} {
        if {![info exists ::env(LIB_FILES)]} {
            error "ECO: LIB_FILES is not set, but clock nets are listed"
        }
        foreach library $::env(LIB_FILES) {
            read_liberty $library
        }
    }
    read_libraries
    read_def $::route_def
    set block [ord::get_db_block]
    set listed [read_names $::route_list]

    # The global router takes a net for a clock net only if timing traces a
    # clock to it, so the clock ports get clocks when a clock net is listed.
    if {[llength $clocks] > 0} {
        foreach bterm [$block getBTerms] {
            if {[$bterm getIoType] eq "INPUT" && [[$bterm getNet] getSigType] eq "CLOCK"} {
                create_clock -name [$bterm getName] -period 1000 [get_ports [$bterm getName]]
            }
        }
        utl::report "ECO route: [llength $clocks] listed clock nets, [llength [all_clocks]] clocks defined"
    }
    eco_step "read DEF"

    # The M7 reservation stands in the database as obstructions. A database
    # from which they were removed gets them again.
    set reserved 0
    foreach obstruction [$block getObstructions] {
        if {[[[$obstruction getBBox] getTechLayer] getName] eq "M7"} {
            incr reserved
        }
    }
    if {$reserved == 0} {
        source $::flow_dir/routing_reserve.tcl
    } else {
        utl::report "ECO route: $reserved M7 obstructions read"
    }

    # Where the rule check of an earlier round found a changed net at a
    # corner of a held one, an obstruction covers the gap between the two
    # corners, widened by ECO_BLOCKAGE_MARGIN on each side, so that the
    # changed net keeps its distance there. The obstructions exist only in
    # this session; the splice takes nothing but the changed nets' wiring.
    if {[file exists $::blockage_list]} {
        set tech   [ord::get_db_tech]
        set margin [expr {[info exists ::env(ECO_BLOCKAGE_MARGIN)] ? $::env(ECO_BLOCKAGE_MARGIN) : 10}]
        set count 0
        foreach line [read_names $::blockage_list] {
            lassign $line layer x1 y1 x2 y2
            set tech_layer [$tech findLayer $layer]
            if {$tech_layer eq "NULL" || [llength $line] != 6} {
                error "ECO: obstruction not understood: $line"
            }
            odb::dbObstruction_create $block $tech_layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
                [expr {$x2 + $margin}] [expr {$y2 + $margin}]
            incr count
        }
        utl::report "ECO route: $count obstructions at corners of held wires, margin $margin"
    }

    # Nets to route that arrive with wires were released in an earlier round,
    # or routed in an earlier check round
    foreach name $listed {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: net $name is missing from $::route_def"
        }
        if {[set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    hold_wires $block [def_patches $::route_def]
    set routed 0
    foreach net [$block getNets] {
        if {[is_signal $net] && [pin_count $net] > 1} {
            incr routed
        }
    }
    if {$routed > [llength $listed]} {
        error "ECO: $routed regular nets to route, but [llength $listed] listed"
    }
    eco_step "hold wires"

    # Layers and adjustments as in the flow's global route
    if {[info exists ::env(FASTROUTE_TCL)] && [file exists $::env(FASTROUTE_TCL)]} {
        source $::env(FASTROUTE_TCL)
    } else {
        set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
        set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
        set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
    }
    set route_start [clock seconds]
    global_route -congestion_report_file $::work_dir/eco_congestion.rpt -verbose
    eco_step "global route"

    # Access points are chosen per cell type, without regard to the held
    # wires above a new cell, so each pin gets eight to choose from instead
    # of three. There is no PDN via repair, since it would change the grid.
    set arguments [list -output_drc $::drc_report -output_maze $::work_dir/eco_route_maze.log \
        -min_access_points 8 -verbose 1]
    if {[info exists ::env(ECO_ROUTE_ITERATIONS)]} {
        lappend arguments -droute_end_iter $::env(ECO_ROUTE_ITERATIONS)
    } else {
        lappend arguments -droute_end_iter [expr {[info exists ::env(DETAILED_ROUTE_END_ITERATION)] ?
            $::env(DETAILED_ROUTE_END_ITERATION) : 64}]
    }
    foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
                             VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                             OR_SEED -or_seed OR_K -or_k dbProcessNode -db_process_node} {
        if {[info exists ::env($variable)] && $::env($variable) ne ""} {
            lappend arguments $flag $::env($variable)
        }
    }
    file delete -force $::drc_report
    detailed_route {*}$arguments
    eco_step "detailed route"
    utl::report [format "ECO router time %.1f min" [expr {([clock seconds] - $route_start) / 60.0}]]

    set markers 0
    if {[file exists $::drc_report]} {
        set stream [open $::drc_report]
        set markers [regexp -all -line {^violation type} [read $stream]]
        close $stream
    }
    utl::report "ECO route: $markers markers"
    if {$markers > 0} {
        set stream [open $::drc_report]
        set blocking [dict create]
        foreach {-> names} [regexp -all -inline -line {^\s*srcs: (.*)$} [read $stream]] {
            foreach source [split [string trim $names]] {
                if {[regexp {^net:(.+)$} $source -> name] && $name ni $listed
                    && [set net [$block findNet $name]] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set blocking $name 1
                }
            }
        }
        close $stream
        set stream [open $::blocking_list w]
        puts $stream [join [dict keys $blocking] \n]
        close $stream

        # Markers by layer and box, with the reach within which they point
        # at an obstruction of the rule check: none for a marker against an
        # obstruction, ECO_BLOCKAGE_REACH on any layer for one that names
        # neither an obstruction nor a held net to release (such as a
        # changed net that the router cannot keep clear of a supply wire).
        set reach [expr {[info exists ::env(ECO_BLOCKAGE_REACH)] ? $::env(ECO_BLOCKAGE_REACH) : 300}]
        set boxes {}
        set scale [$block getDbUnitsPerMicron]
        set stream [open $::drc_report]
        set kind ""
        foreach line [split [read $stream] \n] {
            if {[regexp {^\s*srcs: (.*)$} $line -> names]} {
                set kind near
                if {[string match "*obstruction:*" $names]} {
                    set kind obstruction
                }
                foreach source [split [string trim $names]] {
                    if {[regexp {^net:(.+)$} $source -> name] && [dict exists $blocking $name]} {
                        set kind held
                    }
                }
            } elseif {[regexp {^\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
                set box [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $scale)} }]
                switch $kind {
                    obstruction { lappend boxes [list $layer {*}$box 0] }
                    near        { lappend boxes [list * {*}$box $reach] }
                }
                set kind ""
            }
        }
        close $stream
        set stream [open $::blocking_boxes w]
        puts $stream [join $boxes \n]
        close $stream

        # Held nets with a wire within that reach of such a marker are
        # released too, so that the router gets room around it.
        set near_boxes [lsearch -all -inline -exact -index 0 $boxes "*"]
        if {[llength $near_boxes] > 0} {
            set found 0
            foreach net [$block getNets] {
                if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}
                    || [dict exists $blocking [$net getName]]} {
                    continue
                }
                set hit 0
                foreach swire [$net getSWires] {
                    foreach sbox [$swire getWires] {
                        set bx1 [$sbox xMin]
                        set by1 [$sbox yMin]
                        set bx2 [$sbox xMax]
                        set by2 [$sbox yMax]
                        foreach near $near_boxes {
                            lassign $near - a1 b1 a2 b2 r
                            if {$bx1 <= $a2 + $r && $a1 - $r <= $bx2 && $by1 <= $b2 + $r && $b1 - $r <= $by2} {
                                set hit 1
                                break
                            }
                        }
                        if {$hit} {
                            break
                        }
                    }
                    if {$hit} {
                        break
                    }
                }
                if {$hit} {
                    dict set blocking [$net getName] 1
                    incr found
                }
            }
            utl::report "ECO route: $found held nets within reach of [llength $near_boxes] markers that name nothing to release"
            set stream [open $::blocking_list w]
            puts $stream [join [dict keys $blocking] \n]
            close $stream
        }
        error "ECO: the detailed router left $markers markers, see $::drc_report;\
            held nets among them: [dict keys $blocking]"
    }
    if {![design_is_routed -verbose]} {
        error "ECO: changed nets are left unrouted"
    }
    write_def $::routed_def
}

# ---------------------------------------------------------------------------
# Build: the routed database from the spliced DEF, and its checks
# ---------------------------------------------------------------------------

# Pin shapes in block coordinates; standard cells and macros stand upright.
proc pin_shapes {iterm} {
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set width  [$master getWidth]
    set height [$master getHeight]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [[$box getTechLayer] getName]
            set x1 [$box xMin]
            set y1 [$box yMin]
            set x2 [$box xMax]
            set y2 [$box yMax]
            switch [$inst getOrient] {
                R0   { set rect [list $x1 $y1 $x2 $y2] }
                MX   { set rect [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
                MY   { set rect [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
                R180 { set rect [list [expr {$width - $x2}] [expr {$height - $y2}] \
                                      [expr {$width - $x1}] [expr {$height - $y1}]] }
                default { error "ECO: [$inst getName] has orientation [$inst getOrient]" }
            }
            lassign $rect x1 y1 x2 y2
            lappend shapes [list $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    return $shapes
}

proc find_root {parents node} {
    upvar $parents parent
    while {$parent($node) != $node} {
        set parent($node) $parent($parent($node))
        set node $parent($node)
    }
    return $node
}

# Every pin and every wire shape of the net must form one connected piece.
# Shapes join where they touch on one layer; a via joins its own layers.
proc net_is_connected {net} {
    set boxes {}
    set node 0
    foreach iterm [$net getITerms] {
        foreach shape [pin_shapes $iterm] {
            lappend boxes [list $node {*}$shape]
        }
        incr node
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list $node [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        incr node
    }
    set pins $node
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return [expr {$pins < 2}]
    }
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set segment  [odb::dbWirePathShape]
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $segment]} {
            set shape [$segment cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set box [$via getBBox]
                set dx [expr {[$shape xMin] - [$box xMin]}]
                set dy [expr {[$shape yMin] - [$box yMin]}]
                foreach box [$via getBoxes] {
                    lappend boxes [list $node [[$box getTechLayer] getName] \
                        [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                        [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}]]
                }
            } else {
                lappend boxes [list $node [[$shape getTechLayer] getName] \
                    [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
            incr node
        }
    }
    for {set i 0} {$i < $node} {incr i} {
        set parent($i) $i
    }
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $boxes $i] a layer ax1 ay1 ax2 ay2
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            lassign [lindex $boxes $j] b other bx1 by1 bx2 by2
            if {$layer eq $other && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
                set parent([find_root parent $a]) [find_root parent $b]
            }
        }
    }
    set root [find_root parent 0]
    for {set i 1} {$i < $node} {incr i} {
        if {[find_root parent $i] != $root} {
            return 0
        }
    }
    return 1
}

# Decoded wire of a net: layers, points, vias and rules. The decoder gives
# no patch coordinates in Tcl; the DEF comparison covers those.
proc wire_text {decoder wire} {
    set text {}
    $decoder begin $wire
    while {[set opcode $::opcode_name([$decoder next])] ne "END_DECODE"} {
        switch $opcode {
            PATH - JUNCTION - SHORT - VWIRE {
                lappend text $opcode [[$decoder getLayer] getName] [$decoder getWireType]
            }
            POINT     { lappend text $opcode [$decoder getPoint] }
            POINT_EXT { lappend text $opcode [$decoder getPoint_ext] }
            VIA       { lappend text $opcode [[$decoder getVia] getName] }
            TECH_VIA  { lappend text $opcode [[$decoder getTechVia] getName] }
            RULE      {
                set rule [$decoder getRule]
                lappend text $opcode [expr {$rule eq "NULL" ? "" : [[$rule getNonDefaultRule] getName]}]
            }
            default   { lappend text $opcode }
        }
    }
    return $text
}

proc inst_state {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

proc net_state {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [list [$net getSigType] [$net isSpecial] [lsort $pins]]
}

proc build_result {} {
    read_libraries
    read_def $::spliced_def
    set block [ord::get_db_block]
    eco_step "read spliced DEF"

    # DEF carries no supply connection rules, no block properties (the
    # ports' bus order among them) and no dont_touch marks, and reads LOCKED
    # cells back as FIRM. They are copied from the patched database.
    set source [odb::dbDatabase_create]
    odb::read_db $source $::env(ECO_PATCHED_ODB)
    set patched [[$source getChip] getBlock]
    foreach rule [$patched getGlobalConnects] {
        if {[$rule getRegion] ne "NULL"} {
            error "ECO: supply rule of [[$rule getNet] getName] has a region"
        }
        odb::dbGlobalConnect_create [$block findNet [[$rule getNet] getName]] NULL \
            [$rule getInstPattern] [$rule getPinPattern]
    }
    foreach property [odb::dbProperty_getProperties $patched] {
        set name [$property getName]
        set type [lindex {String Bool Int Double} [$property getType]]
        set value [[odb::db${type}Property_find $patched $name] getValue]
        odb::db${type}Property_create $block $name $value
    }
    foreach inst [$patched getInsts] {
        set copy [$block findInst [$inst getName]]
        if {$copy eq "NULL"} {
            continue
        }
        if {[$copy getPlacementStatus] ne [$inst getPlacementStatus]} {
            $copy setPlacementStatus [$inst getPlacementStatus]
        }
        if {[$inst isDoNotTouch]} {
            $copy setDoNotTouch 1
        }
    }
    foreach net [$patched getNets] {
        set copy [$block findNet [$net getName]]
        if {$copy ne "NULL" && [$net isDoNotTouch]} {
            $copy setDoNotTouch 1
        }
    }

    # Cells, connections and held wires as in the patched database
    set listed [dict create]
    foreach name [read_names $::net_list] {
        dict set listed $name 1
    }
    set faults {}
    if {[llength [$patched getInsts]] != [llength [$block getInsts]]} {
        lappend faults "[llength [$block getInsts]] cells for [llength [$patched getInsts]]"
    }
    foreach inst [$patched getInsts] {
        set copy [$block findInst [$inst getName]]
        if {$copy eq "NULL" || [inst_state $copy] ne [inst_state $inst]} {
            lappend faults "cell [$inst getName]"
        }
    }
    if {[llength [$patched getNets]] != [llength [$block getNets]]} {
        lappend faults "[llength [$block getNets]] nets for [llength [$patched getNets]]"
    }
    set decoder [odb::dbWireDecoder]
    set held 0
    foreach net [$patched getNets] {
        set copy [$block findNet [$net getName]]
        if {$copy eq "NULL" || [net_state $copy] ne [net_state $net]} {
            lappend faults "connections of net [$net getName]"
            continue
        }
        if {[dict exists $listed [$net getName]] || [set wire [$net getWire]] eq "NULL"} {
            continue
        }
        if {[$copy getWire] eq "NULL" || [wire_text $decoder [$copy getWire]] ne [wire_text $decoder $wire]} {
            lappend faults "wire of held net [$net getName]"
        } else {
            incr held
        }
    }
    odb::dbDatabase_destroy $source
    if {[llength $faults] > 0} {
        error "ECO: the result differs from $::env(ECO_PATCHED_ODB) in [llength $faults] places,\
            such as [lrange $faults 0 4]"
    }
    utl::report "ECO build: cells and connections unchanged, $held held wires identical in the database"
    eco_step "database comparison"

    set routed 0
    set open {}
    foreach name [read_names $::net_list] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "ECO: net $name is missing from $::spliced_def"
        }
        if {[$net getWire] ne "NULL"} {
            incr routed
        }
        if {![net_is_connected $net]} {
            lappend open $name
        }
    }
    if {![design_is_routed -verbose]} {
        error "ECO: the result has unrouted nets"
    }
    if {[llength $open] > 0} {
        error "ECO: [llength $open] routed nets are open: [lrange $open 0 9]"
    }
    utl::report "ECO build: $routed routed nets connected"
    eco_step "connectivity"

    write_db $::result_odb
    write_def $::result_def
    run_session compare [splice_command compare $::patched_def $::result_def $::net_list]
    file copy -force $::result_odb $::env(ECO_ROUTED_ODB)
    eco_step "write and compare"
}

# ---------------------------------------------------------------------------
# Check: the router's own rule check on the built result
# ---------------------------------------------------------------------------

# Held nets are special wires during the route, and the router keeps plain
# spacing to special wires but not corner spacing (run eco-4: 31 corner
# spacing errors, each between a routed and a held net). Once the result is
# built, every net is a regular net again, and the router's rule check sees
# those corners. It runs on boxes around the routed nets' wires; each held
# net that a marker pairs with a routed net is named for release.
proc wire_box {wire} {
    set iterator [odb::dbWirePathItr]
    set path     [odb::dbWirePath]
    set segment  [odb::dbWirePathShape]
    set box {}
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $segment]} {
            set shape [$segment cget -shape]
            set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {$box eq {}} {
                set box $rect
            } else {
                lassign $box x1 y1 x2 y2
                lassign $rect a1 b1 a2 b2
                set box [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] \
                    [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
            }
        }
    }
    return $box
}

proc merge_boxes {boxes} {
    set merged 1
    while {$merged} {
        set merged 0
        set out {}
        foreach box $boxes {
            lassign $box x1 y1 x2 y2
            set joined 0
            for {set i 0} {$i < [llength $out]} {incr i} {
                lassign [lindex $out $i] a1 b1 a2 b2
                if {$x1 <= $a2 && $a1 <= $x2 && $y1 <= $b2 && $b1 <= $y2} {
                    lset out $i [list [expr {min($x1, $a1)}] [expr {min($y1, $b1)}] \
                        [expr {max($x2, $a2)}] [expr {max($y2, $b2)}]]
                    set joined 1
                    set merged 1
                    break
                }
            }
            if {!$joined} {
                lappend out $box
            }
        }
        set boxes $out
    }
    return $boxes
}

proc find_net {block name} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    return $net
}

proc check_result {} {
    read_db $::result_odb
    set block [ord::get_db_block]
    if {[$block getGCellGrid] eq "NULL"} {
        error "ECO: $::result_odb has no gcell grid for the rule check"
    }
    set listed [dict create]
    foreach name [read_names $::net_list] {
        set net [find_net $block $name]
        if {$net eq "NULL"} {
            error "ECO: net $name is missing from $::result_odb"
        }
        dict set listed [$net getName] $net
    }

    # A micron around each routed net's wires
    set margin [$block getDbUnitsPerMicron]
    set boxes {}
    dict for {name net} $listed {
        if {[set wire [$net getWire]] eq "NULL"} {
            continue
        }
        lassign [wire_box $wire] x1 y1 x2 y2
        lappend boxes [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
            [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
    }
    set boxes [merge_boxes $boxes]
    utl::report "ECO check: [dict size $listed] routed nets in [llength $boxes] boxes"

    set markers 0
    set held [dict create]
    set involved [dict create]
    set lines {}
    set corners {}
    set index 0
    foreach box $boxes {
        set report $::work_dir/eco_check_box$index.rpt
        file delete -force $report
        drt::check_drc -box $box -output_file $report -marker_name eco_check_$index
        if {![file exists $report]} {
            error "ECO: the rule check wrote no $report"
        }
        set stream [open $report]
        set text [read $stream]
        close $stream
        set type ""
        set pending {}
        foreach line [split $text \n] {
            if {[regexp {^violation type: (.*)$} $line -> type]} {
                continue
            }
            if {[regexp {^\s*bbox = \((\S+), (\S+)\) - \((\S+), (\S+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
                if {$pending ne ""} {
                    set scale [$block getDbUnitsPerMicron]
                    lappend corners [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {
                        expr {round($value * $scale)} }] $pending]
                    set pending ""
                }
                continue
            }
            if {[string match "*bbox =*" $line]} {
                error "ECO: rule check line not understood: $line"
            }
            if {[regexp {^\s*srcs: (.*)$} $line -> sources]} {
                set names {}
                foreach source [split [string trim $sources]] {
                    if {[regexp {^net:(.+)$} $source -> name]} {
                        set net [find_net $block $name]
                        if {$net eq "NULL"} {
                            error "ECO: the rule check names net $name, which is not in the database"
                        }
                        lappend names [$net getName]
                    }
                }
                set routed [lmap name $names { expr {[dict exists $listed $name] ? $name : [continue]} }]
                if {[llength $routed] > 0} {
                    incr markers
                    foreach name $routed {
                        dict set involved $name 1
                    }
                    lappend lines "$type: [join $names { and }]"
                    foreach name $names {
                        set net [$block findNet $name]
                        if {![dict exists $listed $name] && [$net getSigType] ni {POWER GROUND}} {
                            dict set held $name 1
                            set pending $name
                        }
                    }
                    # A marker that names one routed net alone lies against
                    # a shape of no other signal net (a supply wire, an
                    # obstruction or the net itself); it gets an obstruction
                    # too.
                    if {[llength $names] == 1} {
                        set pending -
                    }
                }
                continue
            }
        }
        incr index
    }
    set stream [open $::check_list w]
    puts $stream [join [dict keys $held] \n]
    close $stream
    set stream [open $::check_routed w]
    puts $stream [join [dict keys $involved] \n]
    close $stream
    set stream [open $::check_boxes w]
    puts $stream [join $corners \n]
    close $stream
    set stream [open $::check_report w]
    puts $stream "markers $markers"
    puts $stream [join $lines \n]
    close $stream
    utl::report "ECO check: $markers markers on routed nets, [dict size $held] held nets among them: [join [dict keys $held]]"
}

# ---------------------------------------------------------------------------
# Steps
# ---------------------------------------------------------------------------

switch $step {
    export { export_patched }
    route  { route_changed }
    build  { build_result }
    check  { check_result }
    all {
        set total_start [clock seconds]
        export_patched
        eco_step "export"

        # ECO_RELEASE_ROUNDS > 0 lets held nets that a router marker names
        # lose their wires and be routed again, for at most that many rounds.
        # ECO_CHECK_ROUNDS > 0 runs the rule check on the built result, and
        # for at most that many rounds routes again only the routed nets that
        # its markers name, from the built result, with every other wire held:
        # by default with an obstruction at each marker (ECO_CHECK_ACTION
        # block), or with the held nets at the markers released (release).
        # Released names go to the released list, and the comparison then
        # treats them as listed nets.
        set rounds [expr {[info exists ::env(ECO_RELEASE_ROUNDS)] ? $::env(ECO_RELEASE_ROUNDS) : 0}]
        set checks [expr {[info exists ::env(ECO_CHECK_ROUNDS)] ? $::env(ECO_CHECK_ROUNDS) : 0}]
        set action [expr {[info exists ::env(ECO_CHECK_ACTION)] ? $::env(ECO_CHECK_ACTION) : "block"}]
        if {$action ni {block release}} {
            error "ECO: ECO_CHECK_ACTION is block or release, not $action"
        }
        file delete -force $blockage_list
        file copy -force $patched_def $route_def
        file copy -force $net_list $route_list
        set released {}
        set sessions 0
        for {set check 0} {1} {incr check} {
            set full 0
            for {set round 0} {1} {incr round} {
                # A pin under held wires keeps its marker however long the
                # router works on it, so a round that may still release stops
                # after 10 iterations. If such a round leaves markers that
                # name nothing to release, the router takes all its
                # iterations in the next.
                if {$round < $rounds && !$full} {
                    set ::env(ECO_ROUTE_ITERATIONS) 10
                } else {
                    unset -nocomplain ::env(ECO_ROUTE_ITERATIONS)
                }
                file delete -force $blocking_list $blocking_boxes
                incr sessions
                utl::report "ECO route $sessions: [llength [read_names $route_list]] nets to route"
                if {![catch {openroad_session route route_$sessions} message]} {
                    break
                }
                set blocking [expr {[file exists $blocking_list] ? [read_names $blocking_list] : {}}]

                # An obstruction that the router cannot route around, such as
                # one beside a pin, is dropped, and the held net at its corner
                # is released instead.
                set dropped 0
                if {[file exists $blocking_boxes] && [file exists $blockage_list]} {
                    set margin [expr {[info exists ::env(ECO_BLOCKAGE_MARGIN)] ? $::env(ECO_BLOCKAGE_MARGIN) : 10}]
                    set marked [read_names $blocking_boxes]
                    set kept {}
                    foreach line [read_names $blockage_list] {
                        lassign $line layer x1 y1 x2 y2 held
                        set hit 0
                        foreach box $marked {
                            lassign $box other a1 b1 a2 b2 extra
                            set near [expr {$margin + $extra}]
                            if {($other eq $layer || $other eq "*") && $a1 <= $x2 + $near && $x1 - $near <= $a2
                                && $b1 <= $y2 + $near && $y1 - $near <= $b2} {
                                set hit 1
                                break
                            }
                        }
                        if {!$hit} {
                            lappend kept $line
                            continue
                        }
                        incr dropped
                        if {$held ne "-" && $held ni $blocking} {
                            lappend blocking $held
                        }
                    }
                    set stream [open $blockage_list w]
                    puts $stream [join $kept \n]
                    close $stream
                    utl::report "ECO release: $dropped obstructions in the router's way dropped"
                }
                if {$round >= $rounds} {
                    error $message
                }
                if {[llength $blocking] == 0 && $dropped == 0} {
                    if {$full} {
                        error $message
                    }
                    set full 1
                    utl::report "ECO route: nothing to release; the next route takes every iteration"
                    continue
                }
                add_names $route_list $blocking
                set blocking [add_names $net_list $blocking]
                lappend released {*}$blocking
                utl::report "ECO release: round [expr {$round + 1}] releases [llength $blocking] held nets: [join $blocking]"
            }
            set stream [open $released_list w]
            puts $stream [join $released \n]
            close $stream
            run_session splice [splice_command splice $route_def $routed_def $route_list $spliced_def]
            eco_step "route and splice"
            openroad_session build build_[expr {$check + 1}]
            eco_step "build"
            if {$checks == 0} {
                break
            }
            openroad_session check check_[expr {$check + 1}]
            eco_step "rule check"
            set stream [open $check_report]
            regexp {^markers (\d+)} [read $stream] -> markers
            close $stream
            set held    [read_names $check_list]
            set corners [read_names $check_boxes]
            set again   [read_names $check_routed]
            if {$markers == 0} {
                utl::report "ECO check: no marker on routed nets"
                break
            }
            if {$check + 1 >= $checks || ($action eq "release" && [llength $held] == 0)
                || ($action eq "block" && [llength $corners] == 0)} {
                utl::warn ECO 1 "$markers markers on routed nets remain after [expr {$check + 1}] checks, see $check_report"
                break
            }

            # The next round starts from the built result, and routes only
            # the nets at the markers.
            file copy -force $result_def $route_def
            if {$action eq "release"} {
                set held [add_names $net_list $held]
                lappend released {*}$held
                lappend again {*}$held
                utl::report "ECO release: check [expr {$check + 1}] releases [llength $held] held nets: [join $held]"
            } else {
                set stream [open $blockage_list a]
                puts $stream [join $corners \n]
                close $stream
                utl::report "ECO check [expr {$check + 1}]: [llength $corners] obstructions added for the next route"
            }
            set stream [open $route_list w]
            puts $stream [join [lsort -unique $again] \n]
            close $stream
        }
        utl::report [format "ECO route with held wires done in %.1f min, %d held nets released: %s" \
            [expr {([clock seconds] - $total_start) / 60.0}] [llength $released] $::env(ECO_ROUTED_ODB)]
    }
    default { error "ECO: unknown ECO_ROUTE_STEP $step" }
}
