# ---------------------------------------------------------------------------
# scan_replace.tcl  Scan flops and clock gate test enables
# ---------------------------------------------------------------------------

# The kit's scan_replace fails on ASAP7, so each DFFHQN is rebuilt here as the
# SDFH of the same drive and threshold voltage, under the same name. Both have
# only QN, so the function is unchanged. Until the chains are stitched after
# global placement, SI takes the flop's own QN, so that it is not left open.

set db    [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set plain   {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^DFF(H|L)QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
        set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block $scan_master $name]
        foreach pin {CLK D QN} {
            [$inst findITerm $pin] connect [dict get $nets $pin]
        }
        [$inst findITerm SE] connect $scan_enable
        if {[dict get $nets QN] ne "NULL"} {
            [$inst findITerm SI] connect [dict get $nets QN]
        }
        incr swapped
    } elseif {[string match DFF* $master]} {
        lappend plain "[$inst getName] ($master)"
    }
}
if {[llength $plain]} {
    utl::error FLW 901 "Flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}

# Clock gate test enables
set retied 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set test_enable [$inst findITerm SE]
    if {[$test_enable getNet] ne $scan_enable} {
        $test_enable disconnect
        $test_enable connect $scan_enable
        incr retied
    }
}

# Tie cells that the retied gates left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
        }
    }
}

utl::report "Scan: $swapped flops swapped to scan flops, $retied clock gate test enables tied to scan_en"
