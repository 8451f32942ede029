# ---------------------------------------------------------------------------
# eco.tcl  Timing and slew repair on the routed database
# ---------------------------------------------------------------------------

# The routed database is extracted, its parasitics read for each corner, and
# hold, setup and slew repaired against them. Only new and resized cells move.
# Each net whose pins changed or moved loses its wires and is routed again by
# an incremental global route and a detailed route of the whole block. The
# result, with fill, replaces the routing stage's database.
#
# Margins: ECO_HOLD_MARGIN and ECO_SETUP_MARGIN in ps, SLEW_MARGIN in percent.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty FASTROUTE_TCL]} {
    source $::env(FASTROUTE_TCL)
}
set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Extracted parasitics, one read for each corner
# ---------------------------------------------------------------------------

proc eco_extract {name} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    set spef $::env(RESULTS_DIR)/$name.spef
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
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
}

eco_extract 5_4_eco_before
eco_report "before repair"

# ---------------------------------------------------------------------------
# Pins and places before the repair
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

remove_fillers
set insts_before [eco_insts $block]
set nets_before  [eco_nets $block]

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

repair_design -verbose -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -verbose -skip_pin_swap
# Hold once more, since setup repair may have sped up short paths
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Only new and resized cells are legalized: the rest are locked meanwhile.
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

# ---------------------------------------------------------------------------
# Wires of changed nets
# ---------------------------------------------------------------------------

set insts_after [eco_insts $block]
set nets_after  [eco_nets $block]
set changed_insts {}
dict for {name state} $insts_after {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
        lappend changed_insts $name
    }
}
set removed_insts 0
dict for {name state} $insts_before {
    if {![dict exists $insts_after $name]} {
        incr removed_insts
    }
}
set dirty [dict create]
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set dirty $name 1
    }
}
foreach name $changed_insts {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set dirty [$net getName] 1
        }
    }
}
set destroyed 0
foreach name [dict keys $dirty] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::report "ECO: [llength $changed_insts] cells new, resized or moved, $removed_insts removed;\
 [dict size $dirty] nets changed, $destroyed of them lose their wires"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ---------------------------------------------------------------------------
# Detailed route, fill
# ---------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 -drc_report_iter_step 5
if {![design_is_routed]} {
    error "ECO: the design has unrouted nets"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb

# ---------------------------------------------------------------------------
# Result, extracted again
# ---------------------------------------------------------------------------

eco_extract 5_4_eco_after
eco_report "after repair"
report_design_area
