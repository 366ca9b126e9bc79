# MACRO KEEP-OUTS
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# PIN BANDS
# Held below full density to leave room for the hold buffers that SRAM inputs need.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set band [expr {round($::env(MACRO_PIN_BAND) * $dbu)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set y1 [expr {[$box yMin] - $halo - $band}]
    set y2 [expr {[$box yMin] - $halo}]
  } else {
    set y1 [expr {[$box yMax] + $halo}]
    set y2 [expr {[$box yMax] + $halo + $band}]
  }
  set region [lmap value [list [$box xMin] $y1 [$box xMax] $y2] {expr {double($value) / $dbu}}]
  create_blockage -region $region -max_density $::env(MACRO_PIN_DENSITY)
}
