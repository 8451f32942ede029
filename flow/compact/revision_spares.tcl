# ---------------------------------------------------------------------------
# revision_spares.tcl  Revision tie pairs and spare cells
# ---------------------------------------------------------------------------

# Sourced after global placement and scan stitching, before the clock tree.
# The layout netlist reads zero in IDENT's revision bits. Each bit gets a
# TIEHI and a TIELO of fixed name, one of which is ORed into the bit's read
# data for a read of IDENT, so that a later revision changes in metal only.
# The new cells stand at their targets' global placement and are legalized
# by detailed placement with the rest.

set ::revision_db    [ord::get_db]
set ::revision_block [ord::get_db_block]
set ::revision_added {}

proc revision_cell {name master_name x y} {
    set master [$::revision_db findMaster $master_name]
    if {$master eq "NULL"} {
        utl::error FLW 931 "No master $master_name"
    }
    set inst [odb::dbInst_create $::revision_block $master $name]
    if {$inst eq "NULL"} {
        utl::error FLW 932 "Cannot create $name"
    }
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    lappend ::revision_added $inst
    return $inst
}

proc revision_net {name} {
    set net [odb::dbNet_create $::revision_block $name]
    if {$net eq "NULL"} {
        utl::error FLW 933 "Cannot create net $name"
    }
    return $net
}

proc revision_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        utl::error FLW 934 "[$inst getName] has no pin $pin"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Register names are stored with escaped brackets
proc revision_find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::revision_block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    utl::error FLW 935 "No instance $name"
}

# Registers by RTL name, whatever flop type synthesis gave them
set ::revision_registers [dict create]
foreach inst [$::revision_block getInsts] {
    if {[regsub {\$_[A-Z0-9_]+_$} [$inst getName] "" base]} {
        dict set ::revision_registers [string map {\\[ [ \\] ]} $base] [$inst getName]
    }
}

proc revision_register {base} {
    if {![dict exists $::revision_registers $base]} {
        utl::error FLW 941 "No register $base"
    }
    return [dict get $::revision_registers $base]
}

proc revision_output_net {name pin} {
    set net [[[revision_find_inst $name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        utl::error FLW 936 "$name/$pin is open"
    }
    return $net
}

# Net of an input port past the input buffer that the flow put on it before
# global placement, so that the port meets no logic but that buffer. A port
# net with more than the one buffer as its load stops the flow.
proc revision_port_net {name} {
    set bterm [$::revision_block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 937 "No port $name"
    }
    set net [$bterm getNet]
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        utl::error FLW 942 "Port $name has [llength $loads] loads, not one input buffer"
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} {
        utl::error FLW 943 "Port $name drives [[$inst getMaster] getName], not an input buffer"
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    utl::error FLW 944 "The input buffer of port $name drives no net"
}

proc revision_location {name} {
    set box [[revision_find_inst $name] getBBox]
    return [list [$box xMin] [$box yMin]]
}

proc revision_center {pattern} {
    set x 0
    set y 0
    set count 0
    foreach inst [$::revision_block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
            incr count
        }
    }
    if {$count == 0} {
        utl::error FLW 938 "No instance matches $pattern"
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# ---------------------------------------------------------------------------
# Revision value
# ---------------------------------------------------------------------------

# Read from the true 1.2 sources, so that the value has one source
set file [open $::env(COMPACT_IDENT_RTL)]
set text [read $file]
close $file
if {![regexp {REVISION_MAJOR\s*=\s*8'd(\d+);} $text -> major] ||
    ![regexp {REVISION_MINOR\s*=\s*8'd(\d+);} $text -> minor]} {
    utl::error FLW 939 "No revision in $::env(COMPACT_IDENT_RTL)"
}
set revision [expr {($major << 8) | $minor}]
utl::report [format "Revision %d.%d (0x%04X) from tie cells" $major $minor $revision]

# ---------------------------------------------------------------------------
# IDENT read decode
# ---------------------------------------------------------------------------

# The decode matches the READY branch of the AHB state machine: a word
# transfer to 0x108 (address bits 3 and 8 alone set), taken while the slave
# is out of fabric reset and in READY, whose one-hot state bit is state[0].
set state_ready [revision_register "u_ahb.state\[0\]"]
lassign [revision_center "u_ahb.hrdata*"] ahb_x ahb_y

set address_zero {}
foreach bit {0 1 2 4 5 6 7 9 10 11} {
    lappend address_zero [revision_port_net "haddr\[$bit\]"]
}
lappend address_zero [revision_port_net "hsize\[0\]"] [revision_port_net "hsize\[2\]"]

set zero_nets {}
foreach group {0 1 2} {
    set inst [revision_cell ident_zero_$group OR4x1_ASAP7_75t_L $ahb_x $ahb_y]
    foreach pin {A B C D} net [lrange $address_zero [expr {4 * $group}] [expr {4 * $group + 3}]] {
        revision_pin $inst $pin $net
    }
    set net [revision_net ident_zero_${group}_y]
    revision_pin $inst Y $net
    lappend zero_nets $net
}
set inst [revision_cell ident_clear NOR3x1_ASAP7_75t_L $ahb_x $ahb_y]
foreach pin {A B C} net $zero_nets {
    revision_pin $inst $pin $net
}
set ident_clear [revision_net ident_clear_y]
revision_pin $inst Y $ident_clear

set inst [revision_cell ident_ready INVx1_ASAP7_75t_L {*}[revision_location $state_ready]]
revision_pin $inst A [revision_output_net $state_ready QN]
set ready [revision_net ident_ready_y]
revision_pin $inst Y $ready

set inst [revision_cell ident_address AND4x1_ASAP7_75t_L $ahb_x $ahb_y]
revision_pin $inst A [revision_port_net "haddr\[3\]"]
revision_pin $inst B [revision_port_net "haddr\[8\]"]
revision_pin $inst C [revision_port_net "hsize\[1\]"]
revision_pin $inst D [revision_port_net hsel]
set ident_address [revision_net ident_address_y]
revision_pin $inst Y $ident_address

set inst [revision_cell ident_take AND4x1_ASAP7_75t_L $ahb_x $ahb_y]
revision_pin $inst A [revision_port_net hready]
revision_pin $inst B [revision_port_net "htrans\[1\]"]
revision_pin $inst C [revision_port_net hresetn]
revision_pin $inst D $ready
set ident_take [revision_net ident_take_y]
revision_pin $inst Y $ident_take

# ident_n is low for a transfer to IDENT in READY, out of fabric reset
set inst [revision_cell ident_n NAND3x1_ASAP7_75t_L $ahb_x $ahb_y]
revision_pin $inst A $ident_address
revision_pin $inst B $ident_take
revision_pin $inst C $ident_clear
set ident_n [revision_net ident_n_y]
revision_pin $inst Y $ident_n

# High for a read of IDENT
set inst [revision_cell ident_read NOR2x1_ASAP7_75t_L $ahb_x $ahb_y]
revision_pin $inst A $ident_n
revision_pin $inst B [revision_port_net hwrite]
set ident_read [revision_net ident_read_y]
revision_pin $inst Y $ident_read

# ---------------------------------------------------------------------------
# Revision bits from tie pairs
# ---------------------------------------------------------------------------

# Each bit's read data register takes its old input ORed with the IDENT read
# and the bit's tie. The net ident_revision_N is driven by the TIEHI for a one
# and the TIELO for a zero. A metal change moves that connection.
set ties {}
set kept_nets {}
for {set bit 0} {$bit < 16} {incr bit} {
    set flop [revision_register "u_ahb.hrdata\[$bit\]"]
    lassign [revision_location $flop] x y
    set high [revision_cell ident_revision_${bit}_hi TIEHIx1_ASAP7_75t_L $x $y]
    set low  [revision_cell ident_revision_${bit}_lo TIELOx1_ASAP7_75t_L $x $y]
    lappend ties $high $low
    set net  [revision_net ident_revision_$bit]
    if {($revision >> $bit) & 1} {
        revision_pin $high H $net
    } else {
        revision_pin $low L $net
    }
    lappend kept_nets $net

    set d [[revision_find_inst $flop] findITerm D]
    set old [$d getNet]
    set inst [revision_cell ident_hrdata_$bit AO21x1_ASAP7_75t_L $x $y]
    revision_pin $inst A1 $ident_read
    revision_pin $inst A2 $net
    revision_pin $inst B $old
    set new [revision_net ident_hrdata_${bit}_y]
    revision_pin $inst Y $new
    $d disconnect
    $d connect $new
}

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The 1.1 mix in five clusters. Combinational spares only: a spare flop would
# be off the scan chains and the clock tree. Inputs are tied low by one TIELO
# a cluster, outputs are open.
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
set dbu [$::revision_block getDbUnitsPerMicron]
foreach {cluster pattern} $spare_clusters {
    lassign [revision_center $pattern] x y
    utl::report [format "Spare cluster %-6s at (%.1f, %.1f) um" $cluster \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set tie [revision_cell spare_${cluster}_tielo TIELOx1_ASAP7_75t_L $x $y]
    set tie_net [revision_net spare_${cluster}_tielo_y]
    revision_pin $tie L $tie_net
    lappend kept_nets $tie_net
    lappend spares $tie
    set count 0
    foreach {master number} $spare_mix {
        for {set i 0} {$i < $number} {incr i} {
            set inst [revision_cell spare_${cluster}_$count $master $x $y]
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

# ---------------------------------------------------------------------------
# Supplies and protection
# ---------------------------------------------------------------------------

# global_connect skips dont_touch instances, so the supplies are connected
# first, and every supply pin of the new cells must then be on a net.
global_connect
set open {}
foreach inst $::revision_added {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open] > 0} {
    utl::error FLW 940 "[llength $open] supply pins of new cells on no net: [lrange $open 0 4]"
}
foreach inst [concat $ties $spares] {
    $inst setDoNotTouch true
}
foreach net $kept_nets {
    $net setDoNotTouch true
}

set area 0
foreach inst $spares {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
}
utl::report [format "Spares: %d cells in %d clusters, %.2f um2; revision: %d tie cells, %d decode and OR gates" \
    [llength $spares] [expr {[llength $spare_clusters] / 2}] [expr {double($area) / $dbu / $dbu}] \
    [llength $ties] [expr {[llength $::revision_added] - [llength $ties] - [llength $spares]}]]
