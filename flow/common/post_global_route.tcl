# ANTENNA DIODES
# repair_antennas puts diodes right beside pins, and detailed_placement takes a
# diode that touches a padded cell for legal. Each such diode is moved onto its
# neighbour, so that legalization places it again with the padding.
set block [ord::get_db_block]
repair_antennas -iterations 5
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
global_route -start_incremental
set moved 0
foreach diode [$block getInsts] {
  if {![string match sg13g2_antenna* [[$diode getMaster] getName]]} continue
  set box [$diode getBBox]
  foreach neighbour [$block getInsts] {
    set other [$neighbour getBBox]
    if {$neighbour eq $diode || [$other yMin] != [$box yMin]} continue
    if {[$other xMax] > [$box xMin] - $site_width && [$other xMin] < [$box xMax] + $site_width \
        && [llength [lmap mterm [[$neighbour getMaster] getMTerms] {
          expr {[$mterm getSigType] in {POWER GROUND} ? [continue] : 1}}]] >= 5} {
      $diode setLocation [$other xMin] [$box yMin]
      incr moved
      break
    }
  }
}
detailed_placement
global_route -end_incremental
global_connect
utl::info FLW 981 "Placed $moved antenna diodes again beside padded cells"
if {[catch {check_placement -verbose} message]} {
  foreach diode [$block getInsts] {
    if {[string match sg13g2_antenna* [[$diode getMaster] getName]]} {
      set box [$diode getBBox]
      utl::info FLW 982 "[$diode getName] at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]])"
    }
  }
  utl::warn FLW 983 "Placement check after antenna repair: $message"
}
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# CLOCK GUIDES
source $::env(FLOW_DIR)/common/clock_nets.tcl
trim_clock_guides
straighten_clock_detours
