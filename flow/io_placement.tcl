# ---------------------------------------------------------------------------
# io_placement.tcl  Pin sides by interface
# ---------------------------------------------------------------------------

proc port_names {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        foreach pattern $args {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

set_io_pin_constraint -region top:*    -pin_names [port_names if_*]
set_io_pin_constraint -region left:*   -pin_names [port_names ls_* clk rst_n]
set_io_pin_constraint -region bottom:* -pin_names [port_names l2_*]
set_io_pin_constraint -region right:*  -pin_names [port_names h* scan_en test_mode bist_*]

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# Chains are horizontal bands of equal flop count, stitched after global
# placement. Each chain's scan_in and scan_out go on the east edge beside its
# band, found here from the placement without pins.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set heights {}
foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
        lappend heights [ord::dbu_to_microns [lindex [$inst getLocation] 1]]
    }
}
set heights [lsort -real $heights]
set die [$block getDieArea]
set lower [ord::dbu_to_microns [$die yMin]]
for {set chain 0} {$chain < $chains} {incr chain} {
    if {$chain == $chains - 1} {
        set upper [ord::dbu_to_microns [$die yMax]]
    } else {
        set upper [lindex $heights [expr {($chain + 1) * [llength $heights] / $chains}]]
    }
    set_io_pin_constraint -region [format "right:%.2f-%.2f" $lower $upper] \
        -pin_names [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set lower $upper
}
