# Clock nets above the leaf buffers: from each clock input, every net that drives a
# buffer, an inverter, a clock gate or a partition. SRAM clock pins and flops are
# leaves, and so are the tree builder's dummy loads, whose outputs drive nothing.
proc clock_nets_above_leaves {} {
  set block [ord::get_db_block]
  set pending {}
  foreach bterm [$block getBTerms] {
    if {([$bterm getSigType] eq "CLOCK" || [string match *clk [$bterm getName]]) \
        && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen {}
  set upper {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set tree_loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match *buf* $name] || [string match *inv* $name] || [string match *gcp* $name] \
          || ([$master isBlock] && ![string match RM_IHPSG13* $name])} {
        set driven 0
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            set driven 1
          }
        }
        if {$driven || [$master isBlock]} {
          lappend tree_loads $iterm
        }
      }
    }
    if {![llength $tree_loads]} continue
    lappend upper $net
    foreach iterm $tree_loads {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $upper
}

# CLOCK GUIDES
# The global router keeps clock nets above the leaf buffers on Metal4 and Metal5, but
# its pin tiles reach down to Metal1, and the detailed router then runs pin access
# on Metal2 and Metal3 across the whole tile. Below Metal4 these nets keep a stack of
# Metal1 to Metal4 over each pin only, and every tile that had lower guides keeps a
# Metal4 guide, so that pins in one tile join on Metal4. The detailed router widens
# each guide to whole GCells, so stacks over whole cells (12 um for a clock buffer)
# had joined neighbouring sinks on Metal2 and Metal3. The stack must not be broken:
# a pin guide that does not reach Metal4 stops the router with DRT-0218.
proc trim_clock_guides {} {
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
      set pin [$iterm getBBox]
      foreach layer $stack above [concat [lrange $stack 1 end] [list $metal5]] {
        set guide [odb::dbGuide_create $net $layer $above \
          [odb::new_Rect [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] 0]
        $guide setIsConnectedToTerm 1
      }
    }
  }
  utl::info FLW 980 "Lower-layer guides of [llength $nets] clock nets above the leaf buffers cut back to their pins"
}
