# The collector, the output FIFO and the acc_clk reset synchronizer are set out in
# the south strip, around the m_axis pins, and their flops stay fixed through global
# placement. The global placer starts every cell at the die centre, which lies in the
# slice row and nearer the north strip, and without these anchors it left the FIFO's
# read side and a third of its words in the north strip, 1.2 mm from their pins.
# SOUTH_ANCHORS gives the flops by name pattern. They fill every south row, around
# the stage flops already there. The FIFO words, the collector's write data and the
# m_axis data register (SOUTH_BY_BIT) are set out by bit, so that the 16 words of one
# bit sit with their write data, their read multiplexer and its capture flop. The
# other anchors sit in the middle, next to the m_axis pins.
set block [ord::get_db_block]
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set die [$block getDieArea]
set slice_bottom [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rmu_slice" ? [[$inst getBBox] yMin] : [continue]}
}]]

# The index of a flop's last bus bit; odb keeps the brackets escaped.
proc bit_index {name} {
  return [expr {[regexp {\\?\[(\d+)\\?\][^\[]*$} $name -> bit] ? $bit : -1}]
}

# ANCHOR FLOPS
proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set by_bit {}
set middle_flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm SCD] eq "NULL" || [$inst getPlacementStatus] eq "FIRM"} continue
  if {![matches $name $::env(SOUTH_ANCHORS)]} continue
  if {[matches $name $::env(SOUTH_BY_BIT)]} {
    lappend by_bit [list [bit_index $name] $name $inst]
  } else {
    lappend middle_flops [list 0 $name $inst]
  }
}
if {![llength $by_bit] || ![llength $middle_flops]} {
  utl::error FLW 972 "SOUTH_ANCHORS or SOUTH_BY_BIT matches no flop"
}

# Low bits to the west, high bits to the east, the rest between them.
set by_bit [lsort -integer -index 0 [lsort -dictionary -index 1 $by_bit]]
set middle_flops [lsort -dictionary -index 1 $middle_flops]
set half [expr {[llength $by_bit] / 2}]
set anchors [concat [lrange $by_bit 0 [expr {$half - 1}]] $middle_flops [lrange $by_bit $half end]]

# SLOTS
set south_rows [lsort -integer -index 1 [lmap row $rows {
  lassign [$row getOrigin] x y
  expr {$y < $slice_bottom ? [list $row $y [$row getOrient]] : [continue]}
}]]
set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    lappend taken [$inst getBBox]
  }
}
proc slot_free {taken x1 y1 x2 y2} {
  foreach box $taken {
    if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
      return 0
    }
  }
  return 1
}

set flop_width [tcl::mathfunc::max {*}[lmap anchor $anchors {[[lindex $anchor 2] getMaster] getWidth}]]
set height [$site getHeight]

# The flops cover a third of the rows that they span. At two thirds the logic that
# the placer keeps beside them filled the middle of the strip to 80%, and the clock
# tree and the hold buffers then found no room there and were legalized up to
# 1.4 mm away, into the north strip.
set pitch [expr {($flop_width + 2 * $site_width + $site_width - 1) / $site_width * $site_width}]
set column [expr {3 * $pitch}]
set columns [expr {([llength $anchors] + [llength $south_rows] - 1) / [llength $south_rows]}]
set row_start [lindex [[lindex $south_rows 0 0] getOrigin] 0]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set x [expr {$row_start + ($middle - $columns * $column / 2 - $row_start) / $site_width * $site_width}]

set index 0
while {$index < [llength $anchors]} {
  foreach row $south_rows {
    if {$index >= [llength $anchors]} break
    lassign $row - y orient
    if {![slot_free $taken $x $y [expr {$x + $column}] [expr {$y + $height}]]} continue
    set inst [lindex $anchors $index 2]
    $inst setOrient $orient
    $inst setLocation [expr {$x + $site_width}] $y
    $inst setPlacementStatus FIRM
    incr index
  }
  incr x $column
}
utl::info FLW 973 "[llength $anchors] flops anchored in the south strip"
