source $::env(FLOW_DIR)/common/reserved.tcl
source $::env(FLOW_DIR)/checks/wires.tcl
read_db $::env(CHECK_ODB)
load_patches
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  incr failures
  if {$failures <= 20} {
    puts "FAIL $message"
  }
}

proc signal_pins {master} {
  set count 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr count
    }
  }
  return $count
}

# CLOCK LAYERS
# A clock net is above the leaf buffers when it drives a buffer, an inverter, a clock
# gate or a partition. Its segments off Metal4 and Metal5 must lie inside the cells
# that it connects (pin access).
set clock_nets {}
set pending {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "CLOCK" || [string match *clk [$bterm getName]]} {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
}
set seen {}
set upper 0
set routed 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $seen [$net getName]]} continue
  dict set seen [$net getName] 1
  set tree_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[string match *buf* $name] || [string match *inv* $name] || [string match *gcp* $name] || \
        ([$master isBlock] && ![string match RM_IHPSG13* $name])} {
      lappend tree_loads $iterm
    }
  }
  if {![llength $tree_loads]} continue
  incr upper
  foreach iterm $tree_loads {
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  set shapes [wire_shapes $net]
  if {[llength $shapes]} {
    incr routed
  }
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2 via
    if {$via || $layer in {Metal4 Metal5}} continue
    set inside 0
    foreach box $boxes {
      if {$x1 >= [$box xMin] && $x2 <= [$box xMax] && $y1 >= [$box yMin] && $y2 <= [$box yMax]} {
        set inside 1
        break
      }
    }
    if {!$inside} {
      fail "clock net [$net getName] has a $layer segment at ([expr {double($x1) / $dbu}], [expr {double($y1) / $dbu}])"
    }
  }
}
puts "clock: $upper nets above the leaf buffers, $routed of them routed"

# PIN-ACCESS PADDING
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [signal_pins $master] == 0} continue
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [expr {[signal_pins $master] >= 5}] [$inst getName]]
}
set dense 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells]} {incr i} {
    lassign [lindex $cells $i] x1 x2 pin_dense name
    if {!$pin_dense} continue
    incr dense
    if {$i > 0 && [lindex $cells $i-1 1] > $x1 - $site_width} {
      fail "$name has [lindex $cells $i-1 3] within one site to the west"
    }
    if {$i < [llength $cells] - 1 && [lindex $cells $i+1 0] < $x2 + $site_width} {
      fail "$name has [lindex $cells $i+1 3] within one site to the east"
    }
  }
}
puts "padding: $dense pin-dense cells checked"

# RESERVED TRACKS
set reserved [reserved_track_ys]
set metal5_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
        set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
        set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
        set boxes [lmap box [$via getBoxes] {
          list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }]
      } else {
        set boxes [list [list [[$sbox getTechLayer] getName] [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]]
      }
      foreach box $boxes {
        lassign $box layer x1 y1 x2 y2
        if {$layer ne "Metal5"} continue
        incr metal5_shapes
        if {![metal5_clear $reserved $x1 $y1 $x2 $y2]} {
          fail "supply [$net getName] has Metal5 at y [expr {double($y1) / $dbu}] to [expr {double($y2) / $dbu}] near a reserved track"
        }
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ne "Metal5"} continue
    incr metal5_shapes
    if {![metal5_clear $reserved $x1 $y1 $x2 $y2]} {
      fail "net [$net getName] has Metal5 at y [expr {double($y1) / $dbu}] to [expr {double($y2) / $dbu}] near a reserved track"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "Metal5"} continue
      incr metal5_shapes
      if {![metal5_clear $reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail "pin [$bterm getName] lies on a reserved track"
      }
    }
  }
}
puts "reserved tracks: [llength $reserved] tracks, $metal5_shapes Metal5 shapes checked"

if {$failures} {
  puts "MANUFACTURABILITY FAIL: $failures violations"
  exit 1
}
puts "MANUFACTURABILITY PASS"
