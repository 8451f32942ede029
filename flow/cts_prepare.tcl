# ---------------------------------------------------------------------------
# cts_prepare.tcl  Macro clock gates held off the tree
# ---------------------------------------------------------------------------

# Every macro clock pin is driven by its wrapper's clock gate. The tree builder
# takes those gates as macro sinks and gives them a shallow tree of their own,
# which reached the macros 50 to 120 ps after their flops at SS. The gates'
# clock pins are disconnected for the build, and post_cts.tcl hangs each gate
# on the register tree net whose arrival puts its macro at the flops' median.
#
# The wrappers use ICGx1, which drives a 25 fF macro clock pin with a 390 ps
# edge at SS, over the 320 ps limit, so these gates are swapped for ICGx4.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_R]
set ::macro_clock_gates {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [lindex [get_lib_pins [$master getName]/[[$iterm getMTerm] getName]] 0]
        if {$pin eq "" || ![get_property $pin is_clock]} continue
        foreach driver [$net getITerms] {
            set gate [$driver getInst]
            if {![$driver isOutputSignal] || ![string match ICG* [[$gate getMaster] getName]]} continue
            $gate swapMaster $gate_master
            [$gate findITerm CLK] disconnect
            lappend ::macro_clock_gates $gate
        }
    }
}
utl::report "Clock tree: [llength $::macro_clock_gates] macro clock gates held off the tree, swapped to ICGx4"
