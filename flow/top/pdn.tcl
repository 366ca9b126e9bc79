# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rmu_slice" ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]]

# CORE GRID
# Metal1 rails and TopMetal1 straps exist only outside the slices, whose abstract
# blocks Metal1 to TopMetal1. Sixteen strap pairs share a slice pitch, the first
# centred 10 um inside each slice, so that none falls in a channel (pdngen counts a
# stripe's offset to its centre). One cut per layer in each rail stack keeps its
# Metal5 pad at 0.62 um, and post_pdn.tcl removes the stacks that still come too
# close to a reserved track.
set slice_pitch [expr {[lindex $slices 1 0] - [lindex $slices 0 0]}]
set strap_pitch [expr {$slice_pitch / 16}]
set strap_offset [expr {([lindex $slices 0 0] + round(10 * $dbu) - [$core xMin]) % $strap_pitch}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing [expr {double($strap_pitch) / $dbu / 2 - 2.2}] \
  -pitch [expr {double($strap_pitch) / $dbu}] -offset [expr {double($strap_offset) / $dbu}] -extend_to_boundary

# The slices' TopMetal1 pins end inside their outlines, so without more the grid
# would fall into three pieces: the south strip, the slice row and the north strip.
# One strap pair in the middle of each channel joins them.
set channel_centre [expr {[lindex $slices 1 0] - round($::env(SLICE_CHANNEL) * $dbu / 2)}]
set channel_offset [expr {($channel_centre - round(3.3 * $dbu) - [$core xMin]) % $slice_pitch}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.4 -pitch [expr {double($slice_pitch) / $dbu}] \
  -offset [expr {double($channel_offset) / $dbu}] -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_rows 1 -max_columns 1

# TopMetal2 runs horizontally over the whole die. Every stripe centre lies midway
# between two reserved Metal5 tracks (2.1 um apart from the die origin), so the single
# TopVia1 row of a stack into an SRAM pin keeps its Metal5 pad clear of both.
set period [expr {round(2.1 * $dbu)}]
set origin [expr {round($::env(RESERVED_ORIGIN_Y) * $dbu)}]
set stripe_offset [expr {($period / 2 - $origin - [$core yMin]) % $period}]
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -spacing 8.6 -pitch 25.2 \
  -offset [expr {double($stripe_offset) / $dbu}] -extend_to_boundary
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SLICE GRIDS
# The slices' supply pins are their TopMetal1 straps.
define_pdn_grid -macro -cells rmu_slice -name slice -voltage_domains CORE
add_pdn_connect -grid slice -layers {TopMetal1 TopMetal2}

# TILE SRAM GRIDS
# Stacks from TopMetal2 down to the Metal4 supply pins, one cut row per layer.
define_pdn_grid -macro -cells $::env(MACRO_NAMES) -name sram -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal2} -max_rows 1
