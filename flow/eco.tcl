# ---------------------------------------------------------------------------
# eco.tcl  Timing repair and metal edits on the routed database
# ---------------------------------------------------------------------------

# The result, with fill, replaces the routing stage's database. Nets whose
# pins neither changed nor moved keep their wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Step times, extraction and slack
# ---------------------------------------------------------------------------

set step_start [clock seconds]

proc eco_step {name} {
    set now [clock seconds]
    utl::report [format "ECO step %-22s %6.1f min" $name [expr {($now - $::step_start) / 60.0}]]
    set ::step_start $now
}

proc eco_extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_worst_slack {delay scene} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1] {
        set slack [$path_end slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return [sta::format_time $worst 1]
}

# Setup is judged at WC and hold at BC
proc eco_slack {title} {
    utl::report "ECO slack $title: setup [eco_worst_slack max WC] ps (WC),\
        hold [eco_worst_slack min BC] ps (BC)"
}

proc eco_report {title} {
    puts "==== ECO $title"
    foreach corner $::env(CORNERS) {
        puts "corner $corner"
        report_checks -path_delay max -scenes $corner -group_path_count 5 -format end
        report_checks -path_delay min -scenes $corner -group_path_count 5 -format end
    }
    report_tns
    report_check_types -max_slew -max_capacitance -violators
    eco_slack $title
}

# Extraction rewrites every wire of the block in its own order, and the
# detailed router then reads the kept wires as open and routes them again.
# That gave eco-1 its 1.3 million markers in the first pass. The parasitics
# before the change are therefore extracted in a session of their own
# (ECO_EXTRACT_ONLY = 1), and this session only reads them.
if {[env_var_equals ECO_EXTRACT_ONLY 1]} {
    eco_extract 5_4_eco_before
    eco_report "before repair"
    eco_step "extraction before"
    exit
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_before.spef
}
eco_slack "before repair"
eco_step "parasitics before"

# ---------------------------------------------------------------------------
# Cells, pins and wires before the change
# ---------------------------------------------------------------------------

proc eco_insts {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc eco_nets {block} {
    set state [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

proc eco_wires {block} {
    set state [dict create]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set data {}
        for {set i 0} {$i < [$wire length]} {incr i} {
            lappend data [$wire getData $i]
        }
        dict set state [$net getName] $data
    }
    return $state
}

# Pin and blockage shapes of a master. A Vt swap keeps them, so the nets of
# a cell swapped in place keep their wires.
proc eco_footprint {master} {
    set shape [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend shape [$mterm getName] [[$box getTechLayer] getName] \
                    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    foreach box [$master getObstructions] {
        lappend shape [[$box getTechLayer] getName] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
    return $shape
}

remove_fillers
set insts_before [eco_insts $block]
set nets_before  [eco_nets $block]
set wired_before [dict create]
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        dict set wired_before [$net getName] 1
    }
}

# ---------------------------------------------------------------------------
# Repair and edits
# ---------------------------------------------------------------------------

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Margins: ECO_HOLD_MARGIN and ECO_SETUP_MARGIN in ps, SLEW_MARGIN in
# percent. A metal-only change sets ECO_REPAIR = 0, since repair adds cells.
if {![env_var_equals ECO_REPAIR 0]} {
    repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose -skip_pin_swap
    # Hold once more, since setup repair may have sped up short paths
    repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
    eco_step "repair"
}

# Later edits, such as spare cells wired in
if {[env_var_exists_and_non_empty ECO_EDITS_TCL]} {
    source $::env(ECO_EDITS_TCL)
    eco_step "edits"
}

# ---------------------------------------------------------------------------
# Legalization of new and resized cells
# ---------------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $insts_before $name]
        && [lindex [dict get $insts_before $name] 0] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
eco_step "legalization"

# ---------------------------------------------------------------------------
# Wires of changed nets
# ---------------------------------------------------------------------------

set added   {}
set resized {}
set moved   {}
set footprints [dict create]
dict for {name state} [eco_insts $block] {
    if {![dict exists $insts_before $name]} {
        lappend added $name
        continue
    }
    set old [dict get $insts_before $name]
    if {[lrange $old 1 end] ne [lrange $state 1 end]} {
        lappend moved $name
    }
    if {[lindex $old 0] ne [lindex $state 0]} {
        lappend resized $name
        foreach master [list [lindex $old 0] [lindex $state 0]] {
            if {![dict exists $footprints $master]} {
                dict set footprints $master [eco_footprint [[ord::get_db] findMaster $master]]
            }
        }
        if {[dict get $footprints [lindex $old 0]] ne [dict get $footprints [lindex $state 0]]
            && $name ni $moved} {
            lappend moved $name
        }
    }
}
set removed 0
dict for {name state} $insts_before {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}

set dirty [dict create]
dict for {name pins} [eco_nets $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set dirty $name 1
    }
}
foreach name [concat $added $moved] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] 1
        }
    }
}

# ECO_ROUTE = keep routes only the changed nets. On the hold repair of
# clean-3 (21 cells) the router then stopped twice on DRT-1231 and left 248
# markers between kept and new wires after 64 iterations, so the default
# (full) removes every signal wire and routes the block again along the
# updated guides.
if {[env_var_equals ECO_ROUTE keep]} {
    # Edits on a net can remove its wire before this point, so every changed
    # net that was routed counts.
    set destroyed 0
    foreach name [dict keys $dirty] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        if {[dict exists $wired_before $name]} {
            incr destroyed
        }
    }
} else {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
}
utl::report "ECO cells: [llength $added] added, [llength $resized] resized,\
    [llength $moved] moved or reshaped, $removed removed"
utl::report "ECO nets: [dict size $dirty] changed, wires of $destroyed destroyed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
eco_step "global route"

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# Nets that a DRT-1231 message names, by net, pin or instance
proc eco_blamed_nets {block log} {
    set nets [dict create]
    foreach line [split $log \n] {
        if {![string match *DRT-1231* $line]} {
            continue
        }
        foreach token [regexp -all -inline {[^\s(),]+} $line] {
            set token [string trimright $token .:]
            set found {}
            # Bus names are stored with escaped brackets
            foreach name [list $token [string map {[ \\[ ] \\]} $token]] {
                if {[set net [$block findNet $name]] ne "NULL"} {
                    lappend found $net
                } elseif {[set iterm [$block findITerm $name]] ne "NULL"} {
                    lappend found [$iterm getNet]
                } elseif {[set inst [$block findInst $name]] ne "NULL"} {
                    foreach iterm [$inst getITerms] {
                        lappend found [$iterm getNet]
                    }
                }
            }
            foreach net $found {
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set nets [$net getName] 1
                }
            }
        }
    }
    return [dict keys $nets]
}

# A pass that stops on DRT-1231 (a pin without access point) on a net that
# kept its wires is followed by another, in which those nets lose their
# wires as well.
set kept_wires [eco_wires $block]
set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
set pass 0
while 1 {
    incr pass
    utl::teeStringBegin
    set failed [catch {
        detailed_route -output_drc $drc_report \
            -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 \
            -verbose 1 -drc_report_iter_step 5
    } message]
    set log [utl::teeStringEnd]
    eco_step "detailed route $pass"
    if {!$failed} {
        break
    }
    if {$pass == 3 || ![string match *DRT-1231* $log]} {
        error $message
    }
    set rerouted 0
    foreach name [eco_blamed_nets $block $log] {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rerouted
        }
    }
    if {$rerouted == 0} {
        error "ECO: DRT-1231 names no routed net"
    }
    utl::report "ECO route pass $pass stopped on DRT-1231: wires of $rerouted more nets destroyed"
}
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}

set markers 0
if {[file exists $drc_report]} {
    set file [open $drc_report]
    set markers [regexp -all -line {^violation type} [read $file]]
    close $file
}
set altered 0
dict for {name data} [eco_wires $block] {
    if {[dict exists $kept_wires $name] && [dict get $kept_wires $name] ne $data} {
        incr altered
    }
}
utl::report "ECO route: $markers markers,\
    $altered of [dict size $kept_wires] kept wires changed by the router"
if {$markers > 0} {
    error "ECO: the detailed router left $markers markers"
}

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
eco_step "fill"

# ---------------------------------------------------------------------------
# Result, extracted again
# ---------------------------------------------------------------------------

eco_extract 5_4_eco_after
eco_report "after repair"
report_design_area
eco_step "extraction after"
