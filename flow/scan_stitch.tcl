# ---------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains by location after global placement
# ---------------------------------------------------------------------------

# Chains are horizontal bands of equal flop count. Each chain runs west along
# the lower half of its band and back east along the upper half, so that both
# of its ports sit on the east edge. A chain's hclk flops follow its first clk
# flop, so that no scan port meets an hclk flop, and a DLLx1 lockup latch on
# the launching clock stands at each change of clock.

set db     [ord::get_db]
set block  [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# Clock port behind a clock pin's net, through buffers and clock gates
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

# Instance that drives a net, looking through buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} { return [lindex [$net getBTerms] 0] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $driver }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# ---------------------------------------------------------------------------
# Flops, clock domains and synchronizer first stages
# ---------------------------------------------------------------------------

set roots  [dict create]
set flops  {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    set key [$clock_net getName]
    if {![dict exists $roots $key]} { dict set roots $key [clock_root $clock_net] }
    lassign [$inst getLocation] x y
    lappend flops [list $inst [dict get $roots $key] $x $y]
}
set ::domain_of [dict create]
foreach flop $flops {
    dict set ::domain_of [lindex $flop 0] [lindex $flop 1]
}

# A first stage is named so by the synchronizer wrapper (mmu_sync), or takes
# its D from another clock domain or from rst_n.
proc is_first_stage {inst} {
    if {[string match *sync_stage1* [$inst getName]]} { return 1 }
    set source [source_of [[$inst findITerm D] getNet]]
    if {$source eq ""} { return 0 }
    if {[string match *dbBTerm* $source]} { return [expr {[$source getName] eq "rst_n"}] }
    if {![dict exists $::domain_of $source]} { return 0 }
    return [expr {[dict get $::domain_of $source] ne [dict get $::domain_of $inst]}]
}

# Flop that takes a flop's output on D, through buffers and inverters
proc next_stage {inst} {
    set nets [list [[$inst findITerm QN] getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set load [$iterm getInst]
                set pin  [[$iterm getMTerm] getName]
                if {$pin eq "D" && [dict exists $::domain_of $load]} { return $load }
                if {$pin eq "A" && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
                    lappend next [[$load findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    return ""
}

# ---------------------------------------------------------------------------
# Chain order
# ---------------------------------------------------------------------------

set flops [lsort -integer -index 3 $flops]
set total [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set path [concat \
        [lsort -integer -decreasing -index 2 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -index 2 [lrange $band $half end]]]
    set core  [lmap flop $path {expr {[lindex $flop 1] eq "clk" ? [lindex $flop 0] : [continue]}}]
    set other [lmap flop $path {expr {[lindex $flop 1] ne "clk" ? [lindex $flop 0] : [continue]}}]
    if {[llength $core] && [llength $other]} {
        lappend orders [concat [lrange $core 0 0] $other [lrange $core 1 end]]
    } else {
        lappend orders [concat $core $other]
    }
}

# Each synchronizer's first stage moves right before its second stage, so that
# its output feeds that flop alone, on D and on SI.
set first_stages {}
foreach flop $flops {
    set inst [lindex $flop 0]
    set second [expr {[is_first_stage $inst] ? [next_stage $inst] : ""}]
    if {$second eq ""} continue
    lappend first_stages [$inst getName]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set k [lsearch -exact [lindex $orders $chain] $inst]
        if {$k >= 0} { lset orders $chain [lreplace [lindex $orders $chain] $k $k] }
    }
    for {set chain 0} {$chain < $chains} {incr chain} {
        set k [lsearch -exact [lindex $orders $chain] $second]
        if {$k >= 0} { lset orders $chain [linsert [lindex $orders $chain] $k $inst] }
    }
}

# No chain ends on a first stage, nor on any flop of a synchronizer wrapper
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set last  [expr {[llength $order] - 1}]
    for {set k $last} {$k >= 0} {incr k -1} {
        set candidate [lindex $order $k]
        if {[dict get $::domain_of $candidate] eq [dict get $::domain_of [lindex $order $last]] &&
            ![string match -nocase *sync* [$candidate getName]] && ![is_first_stage $candidate]} break
    }
    if {$k < 0} { utl::error FLW 921 "Chain $chain has no flop that can end it" }
    set order [lreplace $order $k $k [lindex $order $last]]
    lset orders $chain [lreplace $order $last $last $candidate]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# Port buffer of a scan port, placed at its pin for detailed placement to legalize
proc port_buffer {bterm} {
    set block [ord::get_db_block]
    set index [string map {\[ _ \] ""} [$bterm getName]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "${index}_buffer"]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

# buffer_ports skips a scan input, since nothing loads it before stitching.
# The chain's first SI then hangs on the port, where hold repair cannot insert
# delay, so the port gets its own buffer here.
proc scan_in_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    foreach iterm [$port_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm Y] getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "${name}_buffered"]
                [$inst findITerm Y] connect $net
            }
            return $net
        }
    }
    set buffer [port_buffer $bterm]
    [$buffer findITerm A] connect $port_net
    set net [odb::dbNet_create $block "${name}_buffered"]
    [$buffer findITerm Y] connect $net
    return $net
}

# Drive a scan output from a chain's last flop, through the port buffer, and
# remove the tie cell that held it low. buffer_ports gives an output that a tie
# cell drives no buffer, so such a port gets one here.
proc drive_scan_out {name net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    set old   [$bterm getNet]
    set driver ""
    foreach iterm [$old getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
        set input [$driver findITerm A]
        set old [$input getNet]
        $input disconnect
        $input connect $net
    } else {
        set buffer [port_buffer $bterm]
        [$buffer findITerm A] connect $net
        set port_net [odb::dbNet_create $block "${name}_port"]
        $bterm disconnect
        $bterm connect $port_net
        [$buffer findITerm Y] connect $port_net
    }
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} { lappend ties [$iterm getInst] } else { incr loads }
        }
        if {$loads == 0} {
            foreach tie $ties {
                if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
            }
            odb::dbNet_destroy $old
        }
    }
}

set lockups 0
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $orders $chain]
    set net [scan_in_net "scan_in\[$chain\]"]
    set previous ""
    puts $report "chain $chain length [llength $order] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $order {
        if {$previous ne "" && [dict get $::domain_of $previous] ne [dict get $::domain_of $inst]} {
            regexp {_ASAP7_75t_(\w+)$} [[$previous getMaster] getName] -> vt
            set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_$vt] "scan_lockup_${chain}_$lockups"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $net
            $latch setLocation {*}[$inst getLocation]
            $latch setPlacementStatus PLACED
            puts $report "  [$latch getName] lockup [dict get $::domain_of $previous]"
            incr lockups
        }
        [$inst findITerm SI] disconnect
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        puts $report "  [$inst getName] [dict get $::domain_of $inst]"
        set previous $inst
    }
    drive_scan_out "scan_out\[$chain\]" $net
}
close $report
global_connect

set lengths [lmap order $orders {llength $order}]
utl::report "Scan: $chains chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $lockups lockup latches, [llength $first_stages] synchronizer first stages placed before their second stage"
