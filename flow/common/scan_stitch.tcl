set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set strip [expr {4 * $row_height}]
set chains $::env(SCAN_CHAINS)
set sync_patterns [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]

proc is_first_sync_stage {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set total [llength $flops]

# BANDS AND ORDER
# Bands of equal count from west to east, each walked north to south in strips of
# four rows. A first synchronizer stage (SCAN_SYNC_FIRST) never ends a chain.
set start 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set end [expr {($chain + 1) * $total / $chains}]
  set band [lrange $flops $start [expr {$end - 1}]]
  set start $end

  set strips {}
  foreach flop $band {
    dict lappend strips [expr {[lindex $flop 2] / $strip}] $flop
  }
  set order {}
  set eastward 1
  foreach key [lsort -integer -decreasing [dict keys $strips]] {
    set cells [lsort -integer -index 1 [dict get $strips $key]]
    lappend order {*}[expr {$eastward ? $cells : [lreverse $cells]}]
    set eastward [expr {!$eastward}]
  }
  set order [lmap flop $order {lindex $flop 0}]

  set last [expr {[llength $order] - 1}]
  for {set i $last} {$i > 0 && [is_first_sync_stage [[lindex $order $i] getName] $sync_patterns]} {incr i -1} {}
  if {$i != $last} {
    set order [concat [lreplace $order $i $i] [list [lindex $order $i]]]
  }
  if {[is_first_sync_stage [[lindex $order end] getName] $sync_patterns]} {
    utl::error FLW 950 "Chain $chain can only end on a first synchronizer stage"
  }

  # STITCH
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 951 "No scan_in\[$chain\] or scan_out\[$chain\] port"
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
  utl::info FLW 952 "Chain $chain: [llength $order] flops"
}
