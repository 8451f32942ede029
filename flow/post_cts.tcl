# ---------------------------------------------------------------------------
# post_cts.tcl  Macro clocks, constraints on the built tree, repair
# ---------------------------------------------------------------------------

# Macro clock gates on the register tree
#
# Each gate takes the clock from the net that drives the leaf buffer nearest
# to it, so that its own delay stands in for the leaf stage.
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
