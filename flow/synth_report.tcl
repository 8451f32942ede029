# ---------------------------------------------------------------------------
# synth_report.tcl  Cell count and threshold-voltage mix
# ---------------------------------------------------------------------------

set block [ord::get_db_block]

set cells   0
set buffers 0
set flops   0
set gates   0
set macros  0
set by_vt   [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    set name [$master getName]
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        dict incr by_vt $vt
    }
    if {[regexp {^(BUF|TIE)} $name]} { incr buffers }
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
    if {[regexp {^ICG} $name]} { incr gates }
}

set slvt_share [expr {100.0 * [dict get $by_vt SL] / max($cells, 1)}]
set report [open $::env(REPORTS_DIR)/synth_cells.txt w]
foreach {label value} [list \
    "Standard cells"             $cells \
    "Logic cells (no BUF, TIE)"  [expr {$cells - $buffers}] \
    "Flip-flops"                 $flops \
    "Clock gates"                $gates \
    "Macros"                     $macros \
    "LVT cells"                  [dict get $by_vt L] \
    "RVT cells"                  [dict get $by_vt R] \
    "SLVT cells"                 [dict get $by_vt SL] \
    "SLVT share (%)"             [format %.1f $slvt_share] \
    "Planned cells"              50000] {
    puts $report [format "%-28s %s" $label $value]
    utl::report [format "%-28s %s" $label $value]
}
close $report

if {$slvt_share > 32.0} {
    utl::warn FLW 902 [format "SLVT share %.1f%% is above the specification's 32%%" $slvt_share]
}
