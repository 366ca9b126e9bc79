# Top chains by location after global placement. The core_clk scan flops are split
# into SCAN_CHAINS bands from west to east, and each band is walked north to south
# in strips of four rows, alternating direction. The acc_clk flops, walked the same
# way, form the tail of the last chain behind a lockup latch, and the bands are sized
# so that all chains end up within one flop of each other. A flop that matches
# SCAN_SYNC_FIRST (first synchronizer stages) never ends a chain. The slice chains
# are wired port to port in the RTL and are not touched here.
set block [ord::get_db_block]
set db [ord::get_db]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip [expr {4 * $row_height}]
set chains $::env(SCAN_CHAINS)
set sync_patterns $::env(SCAN_SYNC_FIRST)

proc is_first_sync_stage {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The clock port behind a clock pin, through clock gates and buffers.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Serpentine order of {inst x y} entries: strips from north to south, alternately
# eastward and westward.
proc walk {flops strip} {
  set strips {}
  foreach flop $flops {
    dict lappend strips [expr {[lindex $flop 2] / $strip}] $flop
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer -decreasing [dict keys $strips]] {
    set cells [lsort -integer -index 1 [dict get $strips $key]]
    lappend order {*}[expr {$eastward ? $cells : [lreverse $cells]}]
    set eastward [expr {!$eastward}]
  }
  return [lmap flop $order {lindex $flop 0}]
}

# Moves the last flop that is not a first synchronizer stage to the end.
proc end_clear_of_synchronizers {order patterns chain} {
  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0 && [is_first_sync_stage [[lindex $order $i] getName] $patterns]} {incr i -1} {}
  if {[is_first_sync_stage [[lindex $order $i] getName] $patterns]} {
    utl::error FLW 980 "Chain $chain can only end on a first synchronizer stage"
  }
  return [concat [lreplace $order $i $i] [list [lindex $order $i]]]
}

# SCAN FLOPS BY CLOCK
set core_flops {}
set acc_flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  switch -- [clock_port [$inst findITerm CLK]] {
    core_clk {lappend core_flops [centre $inst]}
    acc_clk {lappend acc_flops [centre $inst]}
    default {utl::error FLW 981 "Scan flop [$inst getName] is clocked by neither core_clk nor acc_clk"}
  }
}
set core_flops [lsort -integer -index 1 $core_flops]
set total [expr {[llength $core_flops] + [llength $acc_flops]}]
set tail_count [llength $acc_flops]

# BANDS
set chain_orders {}
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set size [expr {($chain + 1) * $total / $chains - $chain * $total / $chains}]
  if {$chain == $chains - 1} {
    set size [expr {$size - $tail_count}]
  }
  set band [lrange $core_flops $start [expr {$start + $size - 1}]]
  incr start $size
  set order [walk $band $strip]
  if {$chain != $chains - 1} {
    set order [end_clear_of_synchronizers $order $sync_patterns $chain]
  }
  lappend chain_orders $order
}

# LOCKUP LATCH
# The latch opens while core_clk is low, so the first acc_clk flop of the tail
# captures a value that was launched half a cycle earlier, whatever the skew
# between the two trees in shift.
set tail [end_clear_of_synchronizers [walk $acc_flops $strip] $sync_patterns [expr {$chains - 1}]]
set last_core [lindex $chain_orders end end]
set lockup [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP)] scan_lockup]
set tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
set last_box [$last_core getBBox]
foreach inst [list $lockup $tie] {
  $inst setLocation [$last_box xMin] [$last_box yMin]
  $inst setPlacementStatus PLACED
}
set tie_net [odb::dbNet_create $block scan_lockup_reset_b]
[$tie findITerm L_HI] connect $tie_net
[$lockup findITerm RESET_B] connect $tie_net
[$lockup findITerm GATE_N] connect [[$last_core findITerm CLK] getNet]
[$lockup findITerm D] connect [[$last_core findITerm Q] getNet]
[$lockup findITerm Q] connect [odb::dbNet_create $block scan_lockup_q]

# STITCH
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $chain_orders $chain]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 982 "No scan_in\[$chain\] or scan_out\[$chain\] port"
  }
  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set scan_data [$flop findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous [[$flop findITerm Q] getNet]
  }
  if {$chain == $chains - 1} {
    set previous [[$lockup findITerm Q] getNet]
    foreach flop $tail {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$flop findITerm Q] getNet]
    }
  }

  # The RTL ties scan_out low, possibly through an output buffer: the tie goes, and
  # the chain's last Q takes its place.
  set port_net [$scan_out getNet]
  set sink $scan_out
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match *buf* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  set tie_net [expr {$sink eq $scan_out ? $port_net : [$sink getNet]}]
  foreach iterm [$tie_net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  $sink disconnect
  $sink connect $previous
  if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbNet_destroy $tie_net
  }
  set length [expr {[llength $order] + ($chain == $chains - 1 ? [llength $tail] : 0)}]
  utl::info FLW 983 "Chain $chain: $length flops"
}

# Supply pins of the latch and its tie cell
global_connect
