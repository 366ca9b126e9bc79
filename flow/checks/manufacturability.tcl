source $::env(FLOW_DIR)/common/reserved.tcl
source $::env(FLOW_DIR)/checks/wires.tcl
source $::env(FLOW_DIR)/common/clock_nets.tcl
read_db $::env(CHECK_ODB)
load_patches
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc fail {rule message} {
  global failures
  incr failures
  dict incr ::by_rule $rule
  if {$failures <= 200 || $rule ne "clock"} {
    puts "FAIL $message"
  }
}
set by_rule {clock 0 padding 0 reserved 0}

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
# Segments of a clock net above the leaf buffers that run below Metal4 must lie
# inside the cells that the net connects (pin access). A segment is judged by its
# centre line, so that its end extension may reach over a cell edge.
proc covered_by_cells {boxes x1 y1 x2 y2} {
  set horizontal [expr {$x2 - $x1 >= $y2 - $y1}]
  if {$horizontal} {
    set half [expr {($y2 - $y1) / 2}]
    lassign [list [expr {$y1 + $half}] [expr {$x1 + $half}] [expr {$x2 - $half}]] across from to
  } else {
    set half [expr {($x2 - $x1) / 2}]
    lassign [list [expr {$x1 + $half}] [expr {$y1 + $half}] [expr {$y2 - $half}]] across from to
  }
  set spans {}
  foreach box $boxes {
    if {$horizontal && [$box yMin] <= $across && $across <= [$box yMax]} {
      lappend spans [list [$box xMin] [$box xMax]]
    } elseif {!$horizontal && [$box xMin] <= $across && $across <= [$box xMax]} {
      lappend spans [list [$box yMin] [$box yMax]]
    }
  }
  set reach $from
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $reach} break
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  return [expr {$reach >= $to}]
}

set upper [clock_nets_above_leaves]
set routed 0
foreach net $upper {
  set shapes [wire_shapes $net]
  if {[llength $shapes]} {
    incr routed
  }
  set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2 via
    if {$via || $layer in {Metal4 Metal5}} continue
    if {![covered_by_cells $boxes $x1 $y1 $x2 $y2]} {
      set length [expr {double(max($x2 - $x1, $y2 - $y1)) / $dbu}]
      fail clock "clock net [$net getName] has a $length um $layer segment at ([expr {double($x1) / $dbu}], [expr {double($y1) / $dbu}])"
    }
  }
}
puts "clock: [llength $upper] nets above the leaf buffers, $routed of them routed"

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
      fail padding "$name has [lindex $cells $i-1 3] within one site to the west"
    }
    if {$i < [llength $cells] - 1 && [lindex $cells $i+1 0] < $x2 + $site_width} {
      fail padding "$name has [lindex $cells $i+1 3] within one site to the east"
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
          fail reserved "supply [$net getName] has Metal5 at y [expr {double($y1) / $dbu}] to [expr {double($y2) / $dbu}] near a reserved track"
        }
      }
    }
  }
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2
    if {$layer ne "Metal5"} continue
    incr metal5_shapes
    if {![metal5_clear $reserved $x1 $y1 $x2 $y2]} {
      fail reserved "net [$net getName] has Metal5 at y [expr {double($y1) / $dbu}] to [expr {double($y2) / $dbu}] near a reserved track"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "Metal5"} continue
      incr metal5_shapes
      if {![metal5_clear $reserved [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        fail reserved "pin [$bterm getName] lies on a reserved track"
      }
    }
  }
}
puts "reserved tracks: [llength $reserved] tracks, $metal5_shapes Metal5 shapes checked"

if {$failures} {
  puts "MANUFACTURABILITY FAIL: $failures violations ([join [lmap {rule count} $by_rule {string cat "$rule $count"}] {, }])"
  exit 1
}
puts "MANUFACTURABILITY PASS"
