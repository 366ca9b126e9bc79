# The tree builder would put the SRAMs on a macro tree of their own and clock them
# early. Their clock pins are therefore taken off before the tree is built and then
# hung on the nearest leaf net below the same clock net, so that each SRAM is
# clocked with its capture flops. A leaf keeps at most eight sinks.
proc detach_sram_clocks {} {
  set ::sram_clocks {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set clock [$inst findITerm A_CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    lappend ::sram_clocks [list $clock [[$clock getNet] getName]]
    $clock disconnect
  }
  utl::info FLW 970 "Detached [llength $::sram_clocks] SRAM clock pins before the tree"
}

# Leaf nets below a clock net, through buffers only: {net sinks}.
proc clock_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match *buf* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[clock_leaves [$output getNet]]
        }
      }
    } else {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves [list $net $sinks]
  }
  return $leaves
}

proc attach_sram_clocks {} {
  set block [ord::get_db_block]
  foreach entry $::sram_clocks {
    lassign $entry clock root_name
    set leaves [lmap leaf [clock_leaves [$block findNet $root_name]] {
      expr {[lindex $leaf 1] < 8 ? [lindex $leaf 0] : [continue]}
    }]
    if {![llength $leaves]} {
      utl::error FLW 971 "No leaf below $root_name with room for [[$clock getInst] getName]"
    }
    lassign [$clock getAvgXY] found x y
    set best ""
    foreach net $leaves {
      set box [$net getTermBBox]
      set distance [expr {abs(($x - ([$box xMin] + [$box xMax]) / 2)) + abs(($y - ([$box yMin] + [$box yMax]) / 2))}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $clock connect $best
    utl::info FLW 972 "[[$clock getInst] getName] clocked from [$best getName]"
  }
}
