# Tile SRAMs flush with the north core edge, a pair either side of a gap of SRAM_GAP
# um around the middle of the die, where the s_axis pins are (R0, pins facing south).
# Slices in one row from west to east in name order, from SLICE_ORIGIN, SLICE_CHANNEL
# um apart.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc instances_of {block master_name} {
  set insts [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $insts]
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# TILE SRAMS
set srams [instances_of $block $::env(MACRO_NAMES)]
if {[llength $srams] != 2} {
  utl::error FLW 960 "Expected two $::env(MACRO_NAMES) instances, found [llength $srams]"
}
set sram_width [[[lindex $srams 0] getMaster] getWidth]
set sram_height [[[lindex $srams 0] getMaster] getHeight]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set half_gap [expr {round($::env(SRAM_GAP) * $dbu / 2)}]
set sram_y [expr {[$core yMax] - $sram_height}]
foreach inst $srams x [list [expr {$middle - $half_gap - $sram_width}] [expr {$middle + $half_gap}]] {
  set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
  place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list [microns $x] [microns $sram_y]]
}

# SLICES
# A slice origin must sit on the 18.9 um period in which rows and reserved Metal5
# tracks repeat together, or the slice's own rows and tracks fall out of phase.
set slices [instances_of $block rmu_slice]
if {[llength $slices] != 4} {
  utl::error FLW 961 "Expected four rmu_slice instances, found [llength $slices]"
}
lassign $::env(SLICE_ORIGIN) slice_x slice_y
set period [expr {round(18.9 * $dbu)}]
set reserved_origin [expr {round($::env(RESERVED_ORIGIN_Y) * $dbu)}]
if {(round($slice_y * $dbu) + $reserved_origin) % $period != 0} {
  utl::error FLW 962 "Slice row at y = $slice_y um is off the 18.9 um period"
}
set slice_pitch [expr {[[[lindex $slices 0] getMaster] getWidth] + round($::env(SLICE_CHANNEL) * $dbu)}]
set x [expr {round($slice_x * $dbu)}]
foreach inst $slices {
  place_macro -macro_name [$inst getName] -orientation R0 -exact -location [list [microns $x] $slice_y]
  incr x $slice_pitch
}
