# ---------------------------------------------------------------------------
# pdn.tcl  Rails, M5 straps and M8/M9 supply mesh
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# M5 strap position
# ---------------------------------------------------------------------------

# The via stacks from M5 to M8 land on M7 between two reserved tracks. M5
# straps are therefore centred halfway between reserved tracks, VDD and VSS
# lie one reserved pitch apart, and the stacks hold one column of cuts.
# pdngen takes the strap's centre as its offset.
set block [ord::get_db_block]
set m7_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M7]] getGridX]
set m7_pitch  [ord::dbu_to_microns [expr {[lindex $m7_tracks 1] - [lindex $m7_tracks 0]}]]
set reserved_pitch [expr {3 * $m7_pitch}]
set first_track [ord::dbu_to_microns [lindex $m7_tracks 0]]
set core_x0 [ord::dbu_to_microns [[$block getCoreArea] xMin]]

set m5_width  0.12
set m5_pitch  [expr {14 * $reserved_pitch}]
set m5_centre [expr {$first_track + $reserved_pitch / 2}]
while {$m5_centre < $core_x0 + 1.0} {
    set m5_centre [expr {$m5_centre + $reserved_pitch}]
}
set m5_offset  [format %.3f [expr {$m5_centre - $core_x0}]]
set m5_spacing [format %.3f [expr {$reserved_pitch - $m5_width}]]
set m5_pitch   [format %.3f $m5_pitch]

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# Straps of each rail stand 2.69 um apart on M5 and 4.32 um apart on M8 over
# the whole block. With the specification's macro power on top of Liberty's,
# the register files drew the worst drop: 5.8% with 5.38 and 8.64 um, 1.9%
# with these pitches. M6 and M7 carry only the via stacks.
#
# A stack under a 1.2 um M8 strap left M6 pads 1.146 um tall, over the deck's
# 0.64 um limit for M6 (M6.W.2). Seven rows of cuts keep the pads 0.522 um tall.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 0.96 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 2.16

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_columns 1 -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# The SRAM supply pins are M4 rails, which the core grid's M5 straps cross.
define_pdn_grid -name sram -macro -cells {fakeram7_128x64 fakeram7_64x256 fakeregfile_32x46 fakeregfile_64x64} \
    -orient {R0 MY} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

