# Rows stop MACRO_HALO um short of every SRAM and slice. In front of each tile SRAM's
# pins a band of MACRO_PIN_BAND um is held to MACRO_PIN_DENSITY percent, to leave room
# for the hold buffers that the SRAM inputs need. The slices have flops at their
# pins and get no band.
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set band [expr {round($::env(MACRO_PIN_BAND) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $::env(MACRO_NAMES)} continue
  set box [$inst getBBox]
  set region [lmap value [list [$box xMin] [expr {[$box yMin] - $halo - $band}] [$box xMax] [expr {[$box yMin] - $halo}]] \
    {expr {double($value) / $dbu}}]
  create_blockage -region $region -max_density $::env(MACRO_PIN_DENSITY)
}
