# ANTENNA DIODES
# repair_antennas puts diodes right beside pins, and detailed_placement takes a
# diode that touches a padded cell for legal. Each such diode is moved onto its
# neighbour, so that legalization places it again with the padding.
set block [ord::get_db_block]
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

# CLOCK GUIDES
# The global router keeps clock nets above the leaf buffers on Metal4 and Metal5, but
# its pin tiles reach down to Metal1, and the detailed router then runs pin access
# on Metal2 and Metal3 across the whole tile. Below Metal4 these nets keep guides over
# their own cells only, with Metal1 to Metal4 stacked on each cell, and every tile
# that had lower guides keeps a Metal4 guide, so that pins in one tile join on Metal4.
source $::env(FLOW_DIR)/common/clock_nets.tcl
set tech [ord::get_db_tech]
set stack [lmap name {Metal1 Metal2 Metal3 Metal4} {$tech findLayer $name}]
set metal5 [$tech findLayer Metal5]
set nets [clock_nets_above_leaves]
foreach net $nets {
  set metal4_tiles {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$guide getLayer] eq [lindex $stack 3]} {
      dict set metal4_tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] >= 4} continue
    set box [$guide getBox]
    set tile [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbGuide_destroy $guide
    if {![dict exists $metal4_tiles $tile]} {
      odb::dbGuide_create $net [lindex $stack 3] $metal5 [odb::new_Rect {*}$tile] 0
      dict set metal4_tiles $tile 1
    }
  }
  # Some nets get Metal4 guides alone, and horizontal runs then leave them on Metal3.
  set metal5_tiles {}
  foreach guide [$net getGuides] {
    if {[$guide getLayer] eq $metal5} {
      set box [$guide getBox]
      dict set metal5_tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
    }
  }
  foreach tile [dict keys $metal4_tiles] {
    if {![dict exists $metal5_tiles $tile]} {
      odb::dbGuide_create $net $metal5 $metal5 [odb::new_Rect {*}$tile] 0
    }
  }
  foreach iterm [$net getITerms] {
    set cell [[$iterm getInst] getBBox]
    foreach layer $stack above [concat [lrange $stack 1 end] [list $metal5]] {
      set guide [odb::dbGuide_create $net $layer $above \
        [odb::new_Rect [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]] 0]
      $guide setIsConnectedToTerm 1
    }
  }
}
utl::info FLW 980 "Lower-layer guides of [llength $nets] clock nets above the leaf buffers cut back to their cells"
