# ---------------------------------------------------------------------------
# abstract.tcl  LEF abstract with the reserved M7 tracks open
# ---------------------------------------------------------------------------

# The writer gives the signal pins, and obstructs every layer over the whole
# die. Its supply pins and obstructions are written again: the supply pins
# hold the M8 and M9 straps, M1 to M6 stay obstructed over the die, and M7
# is obstructed between the reserved tracks. Each reserved track keeps half a
# wire and one spacing clear on both sides, so that the chip can route on it.

read_db $::env(RESULTS_DIR)/6_final.odb
set lef   $::env(VIEW_DIR)/frevo_mmu.lef
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
write_abstract_lef -bloat_occupied_layers $lef

proc microns {value} {
    format %.3f [ord::dbu_to_microns $value]
}

# Supply pins
set supply_nets {}
set supply_text ""
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    set name [$net getName]
    lappend supply_nets $name
    append supply_text "  PIN $name\n    DIRECTION INOUT ;\n    USE [$net getSigType] ;\n    PORT\n"
    foreach layer {M8 M9} {
        append supply_text "      LAYER $layer ;\n"
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
                append supply_text "        RECT [microns [$box xMin]] [microns [$box yMin]]\
                    [microns [$box xMax]] [microns [$box yMax]] ;\n"
            }
        }
    }
    append supply_text "    END\n  END $name\n"
}

# Obstructions
set die_rect "[microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
set obstruction_text "  OBS\n"
foreach layer {M1 M2 M3 M4 M5 M6} {
    append obstruction_text "    LAYER $layer ;\n      RECT $die_rect ;\n"
}

set m7       [$tech findLayer M7]
set tracks   [[$block findTrackGrid $m7] getGridX]
set reserved [lmap {track next after} $tracks {set track}]
set clear    [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set edges    [$die xMin]
foreach track $reserved {
    lappend edges [expr {$track - $clear}] [expr {$track + $clear}]
}
lappend edges [$die xMax]
set strips 0
append obstruction_text "    LAYER M7 ;\n"
foreach {left right} $edges {
    if {$right <= $left} continue
    append obstruction_text "      RECT [microns $left] [microns [$die yMin]] [microns $right] [microns [$die yMax]] ;\n"
    incr strips
}
append obstruction_text "  END\n"

# Writer's supply pins and obstructions replaced
set file [open $lef]
set lines [split [read -nonewline $file] "\n"]
close $file
set text ""
set skip ""
foreach line $lines {
    if {$skip ne ""} {
        if {$line eq $skip} { set skip "" }
        continue
    }
    if {[regexp {^  PIN (\S+)$} $line -> name] && $name in $supply_nets} {
        set skip "  END $name"
        continue
    }
    if {$line eq "  OBS"} {
        set skip "  END"
        continue
    }
    if {$line eq "END [$block getName]"} {
        append text $supply_text $obstruction_text
    }
    append text $line "\n"
}
set file [open $lef w]
puts -nonewline $file $text
close $file
utl::report "Views: supply pins [join $supply_nets {, }] on M8 and M9,\
    M7 obstructed in $strips strips beside [llength $reserved] reserved tracks"
