# ---------------------------------------------------------------------------
# eco1.tcl  Release 1.1 netlist patch on the release 1.0 layout
# ---------------------------------------------------------------------------

# Every 1.0 cell keeps its place. New cells go into free sites, fillers that
# stand in their way are removed, and the nets whose pins change lose their
# wires for the kept-wire route that follows.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_0_base.spef
}
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------------------
# Slack before the change
# ---------------------------------------------------------------------------

proc eco1_worst {delay corner} {
    set worst {}
    foreach path_end [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1] {
        set slack [$path_end slack]
        if {$worst eq {} || $slack < $worst} {
            set worst $slack
        }
    }
    return [sta::format_time $worst 1]
}

utl::report "ECO1 slack before: setup [eco1_worst max WC] ps (WC), hold [eco1_worst min BC] ps (BC)"

# ---------------------------------------------------------------------------
# Cells and nets before the change
# ---------------------------------------------------------------------------

proc eco1_insts {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        dict set state [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc eco1_nets {block} {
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

proc eco1_driving {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
            return 1
        }
    }
    return 0
}

set fillers [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
        dict set fillers [$inst getName] \
            [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
                 [$inst getPlacementStatus]]
    }
}
remove_fillers
set insts_before [eco1_insts $block]
set nets_before  [eco1_nets $block]
set driving_before [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && ![string match *DFF* [$master getName]]
        && [eco1_driving $inst]} {
        dict set driving_before [$inst getName] 1
    }
}
utl::report "ECO1 fillers removed for placement: [dict size $fillers]"

# ---------------------------------------------------------------------------
# New cells, nets and pins
# ---------------------------------------------------------------------------

set added {}

# global_connect skips dont_touch instances (ODB-0383), which the spare and
# revision cells are from their creation on, and left their 174 supply pins on
# no net in run clean-5 (the sign-off grid and IR checks failed). The marks are
# lifted for the call and set again, and every supply pin of every instance
# must then be on a net.
proc eco1_global_connect {} {
    set kept {}
    foreach inst [$::block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend kept $inst
            $inst setDoNotTouch false
        }
    }
    global_connect
    foreach inst $kept {
        $inst setDoNotTouch true
    }
    set open {}
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open] > 0} {
        error "ECO1: [llength $open] supply pins on no net after global_connect: [lrange $open 0 4]"
    }
    utl::report "ECO1 supply pins: every one on a net ([llength $kept] dont_touch instances connected)"
}

proc eco1_cell {name master_name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO1: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    if {$inst eq "NULL"} {
        error "ECO1: cannot create $name"
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::added $inst
    return $inst
}

proc eco1_net {name} {
    set net [odb::dbNet_create $::block $name]
    if {$net eq "NULL"} {
        error "ECO1: cannot create net $name"
    }
    return $net
}

proc eco1_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO1: [$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Register names are stored with escaped brackets
proc eco1_find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "ECO1: no instance $name"
}

proc eco1_register_net {name pin} {
    set net [[[eco1_find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "ECO1: $name/$pin is open"
    }
    return $net
}

# Net of an input port past the flow's input and hold buffers, so that a new
# load sees the same hold delay as the 1.0 logic on that port
proc eco1_port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "ECO1: no port $name"
    }
    set net [$bterm getNet]
    while 1 {
        set loads [$net getITerms]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            break
        }
        set next {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set next [$iterm getNet]
            }
        }
        if {$next eq {} || $next eq "NULL"} {
            break
        }
        set net $next
    }
    return $net
}

proc eco1_center {pattern} {
    set x 0
    set y 0
    set count 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        error "ECO1: no instance matches $pattern"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc eco1_location {name} {
    set box [[eco1_find_inst $name] getBBox]
    return [list [$box xMin] [$box yMin]]
}

# ---------------------------------------------------------------------------
# Identification register decode
# ---------------------------------------------------------------------------

# The state machine is one-hot after synthesis, and state[0] is READY in
# release 1.0 and in the resynthesised 1.1 netlist. 0x108 is a word transfer
# whose address bits 3 and 8 alone are set. The decode matches the 1.1 RTL's
# READY branch: take, no error, then IDENT.
set state_ready "u_ahb.state\[0\]\$_DFF_P_"

lassign [eco1_center "u_ahb.hrdata*"] ahb_x ahb_y

set address_zero {}
foreach bit {0 1 2 4 5 6 7 9 10 11} {
    lappend address_zero [eco1_port_net "haddr\[$bit\]"]
}
lappend address_zero [eco1_port_net "hsize\[0\]"] [eco1_port_net "hsize\[2\]"]

set zero_nets {}
foreach group {0 1 2} {
    set inst [eco1_cell eco1_ident_zero_$group OR4x1_ASAP7_75t_L $ahb_x $ahb_y]
    foreach pin {A B C D} net [lrange $address_zero [expr {4 * $group}] [expr {4 * $group + 3}]] {
        eco1_pin $inst $pin $net
    }
    set net [eco1_net eco1_ident_zero_${group}_y]
    eco1_pin $inst Y $net
    lappend zero_nets $net
}
set inst [eco1_cell eco1_ident_clear NOR3x1_ASAP7_75t_L $ahb_x $ahb_y]
foreach pin {A B C} net $zero_nets {
    eco1_pin $inst $pin $net
}
set ident_clear [eco1_net eco1_ident_clear_y]
eco1_pin $inst Y $ident_clear

set inst [eco1_cell eco1_ident_ready INVx1_ASAP7_75t_L {*}[eco1_location $state_ready]]
eco1_pin $inst A [eco1_register_net $state_ready QN]
set ready [eco1_net eco1_ident_ready_y]
eco1_pin $inst Y $ready

set inst [eco1_cell eco1_ident_address AND4x1_ASAP7_75t_L $ahb_x $ahb_y]
eco1_pin $inst A [eco1_port_net "haddr\[3\]"]
eco1_pin $inst B [eco1_port_net "haddr\[8\]"]
eco1_pin $inst C [eco1_port_net "hsize\[1\]"]
eco1_pin $inst D [eco1_port_net hsel]
set ident_address [eco1_net eco1_ident_address_y]
eco1_pin $inst Y $ident_address

set inst [eco1_cell eco1_ident_take AND4x1_ASAP7_75t_L $ahb_x $ahb_y]
eco1_pin $inst A [eco1_port_net hready]
eco1_pin $inst B [eco1_port_net "htrans\[1\]"]
eco1_pin $inst C [eco1_port_net hresetn]
eco1_pin $inst D $ready
set ident_take [eco1_net eco1_ident_take_y]
eco1_pin $inst Y $ident_take

# ident_n is low for a transfer to IDENT in READY, out of fabric reset
set inst [eco1_cell eco1_ident_n NAND3x1_ASAP7_75t_L $ahb_x $ahb_y]
eco1_pin $inst A $ident_address
eco1_pin $inst B $ident_take
eco1_pin $inst C $ident_clear
set ident_n [eco1_net eco1_ident_n_y]
eco1_pin $inst Y $ident_n

set inst [eco1_cell eco1_ident_read_n NOR2x1_ASAP7_75t_L $ahb_x $ahb_y]
eco1_pin $inst A $ident_n
eco1_pin $inst B [eco1_port_net hwrite]
set ident_read_n [eco1_net eco1_ident_read_n_y]
eco1_pin $inst Y $ident_read_n

# One buffer drives the 23 read data gates
set inst [eco1_cell eco1_ident_read BUFx4_ASAP7_75t_L $ahb_x $ahb_y]
eco1_pin $inst A $ident_read_n
set ident_read [eco1_net eco1_ident_read_y]
eco1_pin $inst Y $ident_read

# ---------------------------------------------------------------------------
# Next state of the state machine, copied from the 1.1 netlist
# ---------------------------------------------------------------------------

# The state register and hreadyout and hresp take their fan-in cones from the
# resynthesised 1.1 netlist, gate for gate, so that their next state equals
# it in every state, unreachable ones included. Cone inputs are the layout's
# registers of the same name and its ports, past the input buffers.
source $::env(ECO1_CONES)

set registers [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regsub {\$_[A-Z0-9_]+_$} $name "" base]} {
        dict set registers [string map {\\[ [ \\] ]} $base] $inst
    }
}

proc eco1_register {base} {
    if {![dict exists $::registers $base]} {
        error "ECO1: no register $base in the layout"
    }
    return [dict get $::registers $base]
}

set cone_nets [dict create]
set ties 0
foreach input $eco1_cone_inputs {
    lassign $input net kind source pin
    switch $kind {
        register {
            set layout_net [[[eco1_register $source] findITerm $pin] getNet]
        }
        port {
            set layout_net [eco1_port_net $source]
        }
        constant {
            set master [expr {$source ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]
            set tie [eco1_cell eco1_copy_tie_$ties $master $ahb_x $ahb_y]
            set layout_net [eco1_net eco1_copy_tie_${ties}_y]
            eco1_pin $tie [expr {$source ? "H" : "L"}] $layout_net
            incr ties
        }
    }
    dict set cone_nets $net $layout_net
}
foreach gate $eco1_cone_gates {
    lassign $gate name master connections
    set inst [eco1_cell eco1_copy$name $master $ahb_x $ahb_y]
    foreach {pin net} $connections {
        if {![dict exists $cone_nets $net]} {
            dict set cone_nets $net [eco1_net eco1_copy_$net]
        }
        eco1_pin $inst $pin [dict get $cone_nets $net]
    }
}
foreach output $eco1_cone_outputs {
    lassign $output base net
    set d [[eco1_register $base] findITerm D]
    $d disconnect
    $d connect [dict get $cone_nets $net]
}

# Registers that synthesis left without an RTL name have automatic output net
# names, and the 1.1 netlist reuses those names for other registers. Their
# output nets are renamed after the register, so that equivalence pairs
# them by function and not by a net name that now means something else.
set renamed 0
foreach inst [$block getInsts] {
    if {![regexp {^_[0-9]+_$} [$inst getName]] || ![[$inst getMaster] isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            set old_name [$net getName]
            set new_name "[$inst getName][string tolower [[$iterm getMTerm] getName]]"
            $net rename $new_name
            dict set nets_before $new_name [dict get $nets_before $old_name]
            dict unset nets_before $old_name
            incr renamed
        }
    }
}
utl::report "ECO1 output nets of unnamed registers renamed: $renamed"

# ---------------------------------------------------------------------------
# Read data
# ---------------------------------------------------------------------------

# The 1.0 read data stays and the IDENT word is ORed in for a read of 0x108.
# The 1.1 netlist's read data differs from 1.0 by exactly that term.
proc eco1_override {flop master name inputs} {
    set d [[eco1_find_inst $flop] findITerm D]
    set old [$d getNet]
    set inst [eco1_cell $name $master {*}[eco1_location $flop]]
    foreach {pin net} $inputs {
        eco1_pin $inst $pin [expr {$net eq "old" ? $old : $net}]
    }
    set net [eco1_net ${name}_y]
    eco1_pin $inst Y $net
    $d disconnect
    $d connect $net
}

# Part number 0x464D. Its set bits are ORed into the read data.
set part_number 0x464D
for {set bit 0} {$bit < 16} {incr bit} {
    if {($part_number >> $bit) & 1} {
        set index [expr {16 + $bit}]
        eco1_override "u_ahb.hrdata\[$index\]\$_SDFF_PP0_" OR2x2_ASAP7_75t_L \
            eco1_hrdata_$index [list A old B $ident_read]
    }
}

# ---------------------------------------------------------------------------
# Revision bits from tie pairs
# ---------------------------------------------------------------------------

# Each revision bit has a TIEHI and a TIELO cell of fixed name beside its read
# data gate. The gate's input is wired to one of them, so a later revision
# changes in metal only, by moving that connection to the other cell.
set revision [expr {(1 << 8) | 1}]
for {set bit 0} {$bit < 16} {incr bit} {
    set flop "u_ahb.hrdata\[$bit\]\$_SDFF_PP0_"
    lassign [eco1_location $flop] x y
    set high [eco1_cell ident_revision_${bit}_hi TIEHIx1_ASAP7_75t_L $x $y]
    set low  [eco1_cell ident_revision_${bit}_lo TIELOx1_ASAP7_75t_L $x $y]
    set net  [eco1_net ident_revision_$bit]
    if {($revision >> $bit) & 1} {
        eco1_pin $high H $net
    } else {
        eco1_pin $low L $net
    }
    eco1_override $flop AO21x1_ASAP7_75t_L eco1_hrdata_$bit [list A1 $ident_read A2 $net B old]
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# Combinational spares only: a spare flop would be off the scan chains and
# off the clock tree. Inputs are tied low by one TIELO a cluster, outputs are
# open.
set spare_mix {
    INVx2_ASAP7_75t_L   2
    BUFx4_ASAP7_75t_L   2
    NAND2x1_ASAP7_75t_L 2
    NOR2x1_ASAP7_75t_L  2
    AOI22x1_ASAP7_75t_L 1
    AO22x1_ASAP7_75t_L  1
}
set spare_clusters {
    ahb    u_ahb.*
    bist   u_bist.*
    walker u_walker.*
    dtlb   u_dtlb.*
    itlb   u_itlb.*
}
set spares {}
foreach {cluster pattern} $spare_clusters {
    lassign [eco1_center $pattern] x y
    set dbu [$block getDbUnitsPerMicron]
    utl::report [format "ECO1 spare cluster %-6s at (%.1f, %.1f) um" $cluster \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set tie [eco1_cell spare_${cluster}_tielo TIELOx1_ASAP7_75t_L $x $y]
    set tie_net [eco1_net spare_${cluster}_tielo_y]
    eco1_pin $tie L $tie_net
    lappend spares $tie
    set count 0
    foreach {master number} $spare_mix {
        for {set i 0} {$i < $number} {incr i} {
            set inst [eco1_cell spare_${cluster}_$count $master $x $y]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend spares $inst
            incr count
        }
    }
}
set spare_area 0
foreach inst $spares {
    $inst setDoNotTouch true
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight]}]
}
utl::report [format "ECO1 spares: %d cells in %d clusters, %.2f um2" \
    [llength $spares] [expr {[llength $spare_clusters] / 2}] [expr {double($spare_area) / $dbu / $dbu}]]
foreach inst $added {
    if {[[$inst getMaster] getName] in {TIEHIx1_ASAP7_75t_L TIELOx1_ASAP7_75t_L}} {
        $inst setDoNotTouch true
    }
}

# ---------------------------------------------------------------------------
# Dead gates
# ---------------------------------------------------------------------------

# A 1.0 gate whose outputs drove a load before the patch and drive none now
# is removed. Cells that drove nothing before, such as the tree's dummy
# loads, stay. The patch keeps every 1.0 next-state function as an input, so
# no dead gate is expected.
set swept 0
set freed {}
while 1 {
    set dead {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $driving_before $name] && ![eco1_driving $inst]} {
            lappend dead $inst
        }
    }
    if {[llength $dead] == 0} {
        break
    }
    foreach inst $dead {
        set box [$inst getBBox]
        lappend freed [list [$box xMin] [$box yMin] [$box xMax] [$inst getOrient]]
        utl::report "ECO1 dead gate removed: [$inst getName]"
        dict unset driving_before [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
    }
}
utl::report "ECO1 dead gates removed: $swept"

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

eco1_global_connect
set fixed {}
foreach inst [$block getInsts] {
    if {[dict exists $insts_before [$inst getName]]} {
        dict set fixed [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
dict for {name status} $fixed {
    [$block findInst $name] setPlacementStatus $status
}
check_placement -verbose

set moved 0
dict for {name state} [eco1_insts $block] {
    if {[dict exists $insts_before $name] && [dict get $insts_before $name] ne $state} {
        utl::report "ECO1 moved: $name"
        incr moved
    }
}
if {$moved > 0} {
    error "ECO1: $moved cells of release 1.0 moved"
}

# Fillers go back where no new cell stands, under their own names
set overlaps {}
foreach inst $added {
    set box [$inst getBBox]
    lappend overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set removed_fillers {}
dict for {name state} $fillers {
    lassign $state master_name x y orient status
    set master [$db findMaster $master_name]
    set x2 [expr {$x + [$master getWidth]}]
    set y2 [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $overlaps {
        lassign $box bx1 by1 bx2 by2
        if {$x < $bx2 && $bx1 < $x2 && $y < $by2 && $by1 < $y2} {
            set clear 0
            break
        }
    }
    if {!$clear} {
        lappend removed_fillers $name
        continue
    }
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
}

# What a removed filler or gate covered beside the new cells is filled again,
# widest filler first, since an empty site breaks the well. filler_placement
# would fill over the restored fillers.
set filler_masters {}
foreach name $::env(FILL_CELLS) {
    set master [$db findMaster $name]
    if {$master ne "NULL"} {
        lappend filler_masters [list [$master getWidth] $master]
    }
}
set filler_masters [lsort -integer -decreasing -index 0 $filler_masters]
set new_fillers 0
set areas {}
foreach name $removed_fillers {
    lassign [dict get $fillers $name] master_name x y orient status
    lappend areas [list $x $y [expr {$x + [[$db findMaster $master_name] getWidth]}] $orient]
}
foreach area [concat $areas $freed] {
    lassign $area x y x2 orient
    set gaps [list [list $x $x2]]
    foreach inst $added {
        set box [$inst getBBox]
        if {[$box yMin] != $y} {
            continue
        }
        set next {}
        foreach gap $gaps {
            lassign $gap gx1 gx2
            if {[$box xMax] <= $gx1 || [$box xMin] >= $gx2} {
                lappend next $gap
                continue
            }
            if {[$box xMin] > $gx1} {
                lappend next [list $gx1 [$box xMin]]
            }
            if {[$box xMax] < $gx2} {
                lappend next [list [$box xMax] $gx2]
            }
        }
        set gaps $next
    }
    foreach gap $gaps {
        lassign $gap gx1 gx2
        foreach pair $filler_masters {
            lassign $pair width master
            while {$gx2 - $gx1 >= $width} {
                set inst [odb::dbInst_create $block $master ECO1_FILLER_$new_fillers]
                $inst setOrient $orient
                $inst setLocation $gx1 $y
                $inst setPlacementStatus PLACED
                incr new_fillers
                set gx1 [expr {$gx1 + $width}]
            }
        }
        if {$gx2 > $gx1} {
            error "ECO1: a gap of [expr {$gx2 - $gx1}] DBU at ($gx1, $y) has no filler"
        }
    }
}
check_placement
eco1_global_connect
utl::report "ECO1 fillers removed under new cells: [llength $removed_fillers]"
set file [open $::env(REPORTS_DIR)/eco1_fillers_removed.txt w]
puts $file [join [lsort $removed_fillers] \n]
close $file

# ---------------------------------------------------------------------------
# Changed nets
# ---------------------------------------------------------------------------

# Nets whose pins changed lose their wires. Their list goes to the kept-wire
# route, which routes them alone.
set changed {}
dict for {name pins} [eco1_nets $block] {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        lappend changed $name
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
set file [open $::env(RESULTS_DIR)/6_0_eco1_nets.txt w]
puts $file [join [lsort $changed] \n]
close $file

utl::report "ECO1 cells: [llength $added] added ([llength $spares] spare), $moved moved,\
    $swept removed, [llength $removed_fillers] fillers removed, $new_fillers fillers added"
utl::report "ECO1 nets: [llength $changed] changed"

write_db  $::env(RESULTS_DIR)/6_0_eco1_patched.odb
write_def $::env(RESULTS_DIR)/6_0_eco1_patched.def
