# NETS ACROSS THE SLICE ROW
# The slices block Metal1 to Metal5, so a net with pins in both strips must run
# through a channel. The global router searches only near a net's bounding box, and a
# net whose pins all lie over one slice was left crossing it: the clock tree and
# repair buffers, hold buffers and scan hops, 35 nets in run r08. The loads on the far
# side of each such net get a buffer of their own at the near end of the closest
# channel, so that both nets reach the channel.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "rmu_slice" ? [list [[$inst getBBox] xMin] [[$inst getBBox] xMax] $inst] : [continue]}
}]]
set row_bottom [[lindex $slices 0 2] getBBox]
set row_top [$row_bottom yMax]
set row_bottom [$row_bottom yMin]
set core [$block getCoreArea]
set edges [list [$core xMin]]
foreach slice $slices {
  lappend edges [lindex $slice 0] [lindex $slice 1]
}
lappend edges [$core xMax]
set channels {}
foreach {west east} $edges {
  lappend channels [expr {($west + $east) / 2}]
}

proc pin_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  lassign [$object getAvgXY] found x y
  return [list $x $y]
}

set inserted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rmu_slice"} continue
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver $bterm
    }
  }
  if {$driver eq "" || ![llength $loads]} continue
  lassign [pin_point $driver] driver_x driver_y
  if {$driver_y > $row_bottom && $driver_y < $row_top} continue
  set driver_north [expr {$driver_y >= $row_top}]
  set far {}
  set far_x 0
  foreach load $loads {
    lassign [pin_point $load] x y
    if {$driver_north ? $y <= $row_bottom : $y >= $row_top} {
      lappend far $load
      incr far_x $x
    }
  }
  if {![llength $far]} continue
  set far_x [expr {$far_x / [llength $far]}]

  set best ""
  foreach channel $channels {
    set detour [expr {abs($driver_x - $channel) + abs($far_x - $channel)}]
    if {$best eq "" || $detour < $best_detour} {
      set best $channel
      set best_detour $detour
    }
  }
  set xs [lmap load [concat $loads [list $driver]] {lindex [pin_point $load] 0}]
  set reach [expr {round(40 * $dbu)}]
  # A clock net is buffered even where its pins lie on both sides of the channel, since
  # the tree's leaf nets reach 2.7 mm, and a far leaf at the end of one is 0.5 ns late.
  set clock [expr {[string match clk* [$net getName]] || [string match *_clk* [$net getName]]}]
  if {!$clock && [tcl::mathfunc::min {*}$xs] <= $best - $reach && [tcl::mathfunc::max {*}$xs] >= $best + $reach} continue
  # A buffer that this file put at a mouth, on an earlier pass, already drives into the channel.
  if {[string match *dbITerm* $driver] && [string match channel_*buffer_* [[$driver getInst] getName]]} continue

  set master [expr {$clock ? "sg13g2_buf_16" : "sg13g2_buf_8"}]
  set y [expr {$driver_north ? $row_top + round(4 * $dbu) : $row_bottom - round(8 * $dbu)}]
  set pins [lmap load $far {get_pins [[$load getInst] getName]/[[$load getMTerm] getName]}]
  insert_buffer -buffer_cell $master -net [get_nets [$net getName]] -load_pins $pins \
    -location [list [expr {double($best) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name channel_buffer_$inserted -net_name channel_net_$inserted
  # A clock net gets a second buffer at the far mouth, so that its far leaf buffers are
  # driven over a short wire and not at the end of the channel's 1.2 mm.
  if {$clock} {
    set far_y [expr {$driver_north ? $row_bottom - round(8 * $dbu) : $row_top + round(4 * $dbu)}]
    insert_buffer -buffer_cell $master -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr {double($best) / $dbu}] [expr {double($far_y) / $dbu}]] \
      -buffer_name channel_far_buffer_$inserted -net_name channel_far_net_$inserted
  }
  incr inserted
}
utl::info FLW 975 "$inserted nets across the slice row buffered at a channel"
