# ---------------------------------------------------------------------------
# eco.tcl  Timing and slew repair on the routed database
# ---------------------------------------------------------------------------

# The routed database is extracted, its parasitics read for each corner, and
# hold, setup and slew repaired against them. Only new and resized cells move,
# and the global route is updated for the nets that changed.
# The result, with fill, replaces the routing stage's database.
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

remove_fillers
set insts_before [eco_insts $block]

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
# Wires
# ---------------------------------------------------------------------------

# With the old wires kept, the detailed router routed every net along its
# guide again and counted 1.3 million markers in its first pass. Every signal
# wire is removed, and the block is routed again along the updated guides.
set changed 0
dict for {name state} [eco_insts $block] {
    if {![dict exists $insts_before $name] || [dict get $insts_before $name] ne $state} {
        incr changed
    }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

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
utl::report "ECO: $changed cells new, resized or moved; wires of $destroyed nets removed"

# ---------------------------------------------------------------------------
# Detailed route, fill
# ---------------------------------------------------------------------------

detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze_eco.log -droute_end_iter 64 -verbose 1 \
    -drc_report_iter_step 5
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
