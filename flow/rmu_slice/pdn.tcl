# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# One cut per layer in each stack keeps its Metal5 pad at 0.62 x 0.62 um, short
# enough for the 0.21 um spacing to a reserved track. pdn_jumpers.tcl then removes
# the stacks that still come too close and joins those rails to a neighbour.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 9.45
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_rows 1 -max_columns 1

# SRAM GRIDS
# Metal5 straps cross the SRAMs' Metal4 supply pins, centred between two reserved
# tracks (reserved tracks lie 2.1 um apart, on multiples of 2.1 um from the die origin).
set strap_width 1.3
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set bottom [expr {double([[$inst getBBox] yMin]) / $dbu}]
  set first_centre [expr {(floor($bottom / 2.1) + 1) * 2.1 + 1.05}]
  set offset [expr {$first_centre - $bottom}]
  set grid sram_[regsub -all {[^A-Za-z0-9]} $name _]
  # -instances takes a regular expression.
  set pattern ^[regsub -all {[][\\.^$*+?(){}|]} $name {\\&}]$
  define_pdn_grid -macro -instances [list $pattern] -name $grid -voltage_domains CORE
  add_pdn_stripe -grid $grid -layer Metal5 -width $strap_width -pitch 8.4 -offset $offset -starts_with POWER
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}
