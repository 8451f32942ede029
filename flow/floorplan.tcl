# ---------------------------------------------------------------------------
# floorplan.tcl  Scan swap and fixed outline
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/scan_replace.tcl

# ---------------------------------------------------------------------------
# Cell and macro area
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# The core of the frozen netlist: 52% utilization at 1.6:1, snapped to whole
# sites and rows. Later RTL changes keep it, so utilization moves instead.
set core_width  [expr {round($::env(CORE_WIDTH_UM) / $site_width) * $site_width}]
set core_height [expr {round($::env(CORE_HEIGHT_UM) / $row_height) * $row_height}]
set margin      $::env(CORE_DIE_MARGIN)

set die_width  [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::report [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height $utilization]
