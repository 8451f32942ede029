# ---------------------------------------------------------------------------
# ci_checks.tcl  Constraints, macros and supplies of the placed block
# ---------------------------------------------------------------------------

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(FLOW_ODB)
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)

set failures 0
proc fail {message} {
    global failures
    puts "CHECK FAIL $message"
    incr failures
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# check_setup prints each problem as a warning, which flow.mk also greps.
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set grid  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        fail "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "$name is off the manufacturing grid"
    }
}
foreach a $macros {
    foreach b $macros {
        if {[string compare [$a getName] [$b getName]] >= 0} continue
        set p [$a getBBox]
        set q [$b getBBox]
        if {min([$p xMax], [$q xMax]) > max([$p xMin], [$q xMin]) &&
            min([$p yMax], [$q yMax]) > max([$p yMin], [$q yMin])} {
            fail "[$a getName] overlaps [$b getName]"
        }
    }
}

# ---------------------------------------------------------------------------
# Supplies
# ---------------------------------------------------------------------------

# Every instance must have both supply pins on the supply nets.
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "[$inst getName]/[[$term getMTerm] getName] is not on a supply net"
        }
    }
}

# The cells are legalized here, in memory only, so that check_power_grid can
# judge the rails of every cell and the pins of every macro.
if {[catch {detailed_placement} message]} {
    fail "cells cannot be legalized: $message"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net is not connected everywhere: $message"
    }
}

puts "CI checks: $failures failures, [llength $macros] macros"
if {$failures} { exit 1 }
