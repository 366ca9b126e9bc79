# Rows stop SLICE_HALO um (across, then up) short of each slice. Across it equals the
# margin west of the first slice, so the channels and the margins beside the slice row
# keep no rows. Up and down it is small: the slice's boundary flops meet the stage
# flops across it. Rows stop MACRO_HALO um short of each tile SRAM, whose inputs
# need room for hold buffers. In front of each SRAM's pins a band of MACRO_PIN_BAND um is
# held to MACRO_PIN_DENSITY percent for those buffers as well.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set sram_halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set band [expr {round($::env(MACRO_PIN_BAND) * $dbu)}]

# An instance's own halo takes the place of cut_rows' default.
set srams [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $::env(MACRO_NAMES) ? $inst : [continue]}}]
foreach inst $srams {
  odb::dbBox_create $inst $sram_halo $sram_halo $sram_halo $sram_halo
}
lassign $::env(SLICE_HALO) halo_x halo_y
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

foreach inst $srams {
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [expr {[$box yMin] - $sram_halo - $band}] [$box xMax] [expr {[$box yMin] - $sram_halo}]] \
    {expr {double($value) / $dbu}}]
  create_blockage -region $region -max_density $::env(MACRO_PIN_DENSITY)
}
