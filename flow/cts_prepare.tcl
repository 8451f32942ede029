# ---------------------------------------------------------------------------
# cts_prepare.tcl  Macro clock pins held off the tree
# ---------------------------------------------------------------------------

# The tree builder gives the clock gates in front of macro clock pins a
# shallow tree of their own, which clocks the macros well before their flops.
# The macro clock pins are disconnected for the build, so that every gate is
# a sink of the register tree, and post_cts.tcl connects them again.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set pin [lindex [get_lib_pins [$master getName]/[[$iterm getMTerm] getName]] 0]
        if {$pin eq "" || ![get_property $pin is_clock]} continue
        lappend ::macro_clock_pins [list $iterm $net]
        $iterm disconnect
    }
}
utl::report "Clock tree: [llength $::macro_clock_pins] macro clock pins held off the tree"
