# ---------------------------------------------------------------------------
# scan_description.tcl  Scan chains of the final database for the tester
# ---------------------------------------------------------------------------

# Each chain is traced from its scan_in port through buffers, inverters and
# hold delay cells to the next scan input, lockup latch or scan_out port.
# SDFHx1 has only QN, so every flop inverts. A flop's polarity says whether
# it holds the bit as shifted in at scan_in (+) or inverted (-), and whether
# that value leaves scan_out as held (+) or inverted (-).

read_db $::env(RESULTS_DIR)/6_final.odb
set block  [ord::get_db_block]
set output $::env(VIEW_DIR)/frevo_mmu_scan.txt

# Clock port behind a clock pin's net, through the tree's buffers and gates
proc clock_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set input NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set input [[$iterm getInst] findITerm CLK]
                if {$input eq "NULL"} { set input [[$iterm getInst] findITerm A] }
            }
        }
        if {$input eq "NULL"} { return "" }
        set net [$input getNet]
    }
    return ""
}

# Chain steps reached from a net: {kind object inversions}, where kind is
# flop (its SI), lockup (its D) or port (a scan_out)
proc chain_steps {net inversions} {
    set steps {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend steps [list port $bterm $inversions]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [string match SDF* $master]} {
            lappend steps [list flop $inst $inversions]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
            lappend steps [list lockup $inst $inversions]
        } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV)} $master]} {
            set next [[$inst findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend steps {*}[chain_steps $next [expr {$inversions + [string match INV* $master]}]]
            }
        }
    }
    return $steps
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

set chains {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
    set scan_in "scan_in\[$index\]"
    set net [[$block findBTerm $scan_in] getNet]
    set inversions 0
    set cells {}
    set lockups 0
    while 1 {
        set steps [chain_steps $net $inversions]
        if {[llength $steps] != 1} {
            utl::error FLW 931 "Chain $index: [llength $steps] scan loads after [llength $cells] cells"
        }
        lassign [lindex $steps 0] kind object inversions
        if {$kind eq "port"} break
        set clock [clock_root [[$object findITerm CLK] getNet]]
        lappend cells [list $kind [$object getName] [[$object getMaster] getName] $clock [expr {$inversions % 2}]]
        if {$kind eq "lockup"} {
            incr lockups
            set net [[$object findITerm Q] getNet]
        } else {
            incr inversions
            set net [[$object findITerm QN] getNet]
        }
    }
    if {[$object getName] ne "scan_out\[$index\]"} {
        utl::error FLW 932 "Chain $index from $scan_in ends at [$object getName]"
    }
    lappend chains [list $index $scan_in [$object getName] [expr {[llength $cells] - $lockups}] \
        $lockups [expr {$inversions % 2}] $cells]
}

# ---------------------------------------------------------------------------
# Description
# ---------------------------------------------------------------------------

set file [open $output w]
puts $file "# frevo_mmu scan chains, traced from 6_final.odb by flow/scan_description.tcl"
puts $file "# Shift with scan_en = 1 and test_mode = 1, clk and hclk at 10 ns."
puts $file "# Position 1 is the flop next to scan_in. Lockup latches take no shift cycle and have no polarity."
puts $file "# Polarity: held value against the bit at scan_in, and scan_out against the held value."
puts $file ""
puts $file [format "%-6s %-13s %-13s %7s %8s %10s" chain scan_in scan_out length lockups inverting]
foreach chain $chains {
    lassign $chain index scan_in scan_out length lockups inverting
    puts $file [format "%-6d %-13s %-13s %7d %8d %10s" $index $scan_in $scan_out $length $lockups \
        [expr {$inverting ? "yes" : "no"}]]
}

set flops 0
foreach chain $chains {
    lassign $chain index scan_in scan_out length lockups inverting cells
    puts $file "\nchain $index $scan_in $scan_out length $length lockups $lockups"
    set position 0
    foreach cell $cells {
        lassign $cell kind name master clock held
        set in  [expr {$held ? "-" : "+"}]
        set out [expr {($held ^ $inverting) ? "-" : "+"}]
        if {$kind eq "lockup"} {
            puts $file [format "  %5s  %-6s %-4s %-3s %-3s %-22s %s" . lockup $clock . . $master $name]
        } else {
            incr position
            incr flops
            puts $file [format "  %5d  %-6s %-4s %-3s %-3s %-22s %s" $position flop $clock $in $out $master $name]
        }
    }
}
close $file

set scan_flops 0
foreach inst [$block getInsts] {
    incr scan_flops [string match SDF* [[$inst getMaster] getName]]
}
if {$flops != $scan_flops} {
    utl::error FLW 933 "$flops of $scan_flops scan flops on the chains"
}

set lengths [lmap chain $chains {lindex $chain 3}]
utl::report "Scan: [llength $chains] chains of [tcl::mathfunc::min {*}$lengths] to\
    [tcl::mathfunc::max {*}$lengths] flops, $flops flops in all, written to $output"
