set block [ord::get_db_block]

# TREE CHAINS
# The tree builder moves the buffers of its H-tree out of the slices. In run r12 it
# left the eight buffers of the register tree's east branch 1.5 mm west of the root,
# so that branch ended on one 2.2 mm wire back east, and its half of the registers
# came 0.5 ns after the west half at placement and 0.85 ns after it once routed.
# Every chain of tree buffers with one load each is therefore set out evenly from
# its driver towards the centre of the loads of its last buffer. Chains that cross
# the slice row are left where the tree builder put them.
set row_bottom ""
set row_top ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmu_slice"} continue
  set box [$inst getBBox]
  set row_bottom [expr {$row_bottom eq "" ? [$box yMin] : min($row_bottom, [$box yMin])}]
  set row_top [expr {$row_top eq "" ? [$box yMax] : max($row_top, [$box yMax])}]
}

proc chain_buffer {iterm} {
  set inst [$iterm getInst]
  return [expr {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}

proc chain_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc chain_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

set chains {}
set pending [list [[lindex [$block findBTerm core_clk] 0] getNet]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set loads [chain_loads $net]
  foreach load $loads {
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} continue
    set output [chain_output $inst]
    if {$output eq "NULL" || [$inst findITerm Q] ne "NULL"} continue
    # A buffer on the output of a single-load buffer is inside a chain, which the
    # loop below walks from its start.
    set driver [$net getFirstOutput]
    if {[llength $loads] == 1 && [chain_buffer $load] && $driver ne "NULL"
        && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    lappend pending $output
    if {![chain_buffer $load]} continue
    set chain [list $inst]
    set next [chain_loads $output]
    while {[llength $next] == 1 && [chain_buffer [lindex $next 0]]} {
      lappend chain [[lindex $next 0] getInst]
      set output [chain_output [lindex $chain end]]
      lappend pending $output
      set next [chain_loads $output]
    }
    if {[llength $chain] > 1} {
      lappend chains [list $net $chain $next]
    }
  }
}

set moved 0
foreach entry $chains {
  lassign $entry net chain ends
  set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  if {$driver eq ""} {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    lassign [$driver getAvgXY] found start_x start_y
  }
  set end_x 0
  set end_y 0
  foreach iterm $ends {
    lassign [$iterm getAvgXY] found x y
    incr end_x $x
    incr end_y $y
  }
  set end_x [expr {$end_x / [llength $ends]}]
  set end_y [expr {$end_y / [llength $ends]}]
  set north [expr {$start_y >= $row_top}]
  if {$north != ($end_y >= $row_top) || (!$north && ($start_y > $row_bottom || $end_y > $row_bottom))} continue
  set count [llength $chain]
  set index 0
  foreach inst $chain {
    set x [expr {round($start_x + ($end_x - $start_x) * $index / double($count))}]
    set y [expr {round($start_y + ($end_y - $start_y) * $index / double($count))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr index
  }
  incr moved
}
utl::info FLW 995 "$moved of [llength $chains] clock buffer chains set out between their driver and loads"

# CLOCK NETS ACROSS THE SLICE ROW
# Buffered at a channel now rather than before global routing, so that the balance
# below sees the two channel buffers (0.3 ns in run r12) on the south strip's clock.
source $::env(FLOW_DIR)/top/channels.tcl
detailed_placement

# SRAM CLOCKS
# At the top the core_clk root also feeds the slices' macro tree, which is short
# because the slices add their own insertion delay. The tile SRAMs therefore hang only
# on leaf buffers' nets of the register tree, with no partition among their sinks.
foreach entry $::sram_clocks {
  lassign $entry clock root_name
  lassign [$clock getAvgXY] found x y
  set best ""
  foreach leaf [clock_leaves [$block findNet $root_name]] {
    lassign $leaf net sinks
    if {$sinks >= 8 || ![string match clknet_leaf_* [$net getName]]} continue
    set partitions [lmap iterm [$net getITerms] {
      expr {[[[$iterm getInst] getMaster] isBlock] ? $iterm : [continue]}
    }]
    if {[llength $partitions]} continue
    set box [$net getTermBBox]
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 973 "No register leaf below $root_name with room for [[$clock getInst] getName]"
  }
  $clock connect $best
  utl::info FLW 972 "[[$clock getInst] getName] clocked from [$best getName]"
}

# SINKS ON TRUNKS
# A clock pin on a net that also drives clock buffers sees the trunk's slew: in run r10
# the tree builder hung u_collector.write_data[0] on a 2 mm trunk (409 ps at typical).
# Each such pin gets a buffer of its own beside it, one stage like its neighbours. A
# buffer that drives nothing (the tree builder's dummy load) makes no trunk.
estimate_parasitics -placement
set clock_pins [get_pins [all_registers -clock_pins]]
set clock_nets {}
set register_pins {}
foreach pin $clock_pins {
  dict set register_pins [sta::sta_to_db_pin $pin] 1
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    dict set clock_nets [get_full_name $net] 1
  }
}
set stray 0
foreach name [dict keys $clock_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set buffers 0
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      # A buffer with nothing on its output is the tree builder's dummy load.
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
          incr buffers
        }
      }
    } elseif {![$master isBlock] && [dict exists $register_pins $iterm]} {
      lappend sinks $iterm
    }
  }
  if {!$buffers} continue
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    set pin [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name clk_stray_$stray -net_name clk_stray_net_$stray
    utl::info FLW 993 "[get_full_name $pin] on trunk net $name now behind clk_stray_$stray"
    incr stray
  }
}
utl::info FLW 994 "$stray clock pins on trunk nets given a buffer of their own"

# A leaf that takes an SRAM can end up with a long wire, and run r09 had 199 ps of
# clock slew at typical on a stage flop, so long clock wires are buffered again.
estimate_parasitics -placement
repair_clock_nets

# TREE BALANCE
# The tree builder balances its subtrees coarsely, and it sees neither the chains set
# out above nor the channel buffers. Each tree node (buffer or clock gate) whose
# latest sink arrives a stage or more before the latest sink of core_clk gets buffers
# in series ahead of it, counted from the top of the tree down, so that every sink
# ends within about one stage of the latest. A slice counts as its clock pin plus the
# insertion delay of its slow view.
set ::stage_delay 0.10
set ::delay_master [[ord::get_db] findMaster sg13g2_buf_8]
set insertion 0.0
foreach library $::env(ADDITIONAL_SLOW_LIBS) {
  if {![string match *rmu_slice_slow.lib $library]} continue
  set stream [open $library]
  regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} [read $stream] -> insertion
  close $stream
}
estimate_parasitics -placement

set ::sink_arrival {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {"core_clk" in [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    dict set ::sink_arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK core_clk} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set arrival [get_property [get_pins [$inst getName]/$name] arrival_max_rise]
    dict set ::sink_arrival $iterm [expr {$name eq "core_clk" ? $arrival + $insertion : $arrival}]
  }
}

# Latest sink arrival below each node, kept by the node's input pin.
proc balance_latest {net} {
  set latest ""
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[dict exists $::sink_arrival $iterm]} {
      set arrival [dict get $::sink_arrival $iterm]
      dict set ::node_latest $iterm $arrival
    } else {
      set inst [$iterm getInst]
      set node [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]]
        || [[$iterm getMTerm] getName] eq "CLK" && [$inst findITerm GCLK] ne "NULL"}]
      if {!$node || [chain_output $inst] eq "NULL"} continue
      set arrival [balance_latest [chain_output $inst]]
      if {$arrival eq ""} continue
      dict set ::node_latest $iterm $arrival
    }
    set latest [expr {$latest eq "" ? $arrival : max($latest, $arrival)}]
  }
  return $latest
}
set ::node_latest {}
set root [[lindex [$block findBTerm core_clk] 0] getNet]
set ::target [balance_latest $root]

# A sink is delayed on its own only where it shares its net with tree nodes, like the
# flops that the tree builder hangs on a branch net. On a leaf net its neighbours
# arrive within a few picoseconds of it.
proc balance_delay {net added} {
  set nodes [llength [lmap iterm [$net getITerms] {
    expr {[dict exists $::node_latest $iterm] && ![dict exists $::sink_arrival $iterm] ? $iterm : [continue]}}]]
  foreach iterm [$net getITerms] {
    if {![dict exists $::node_latest $iterm]} continue
    set sink [dict exists $::sink_arrival $iterm]
    if {$sink && !$nodes} continue
    set count [expr {int(($::target - [dict get $::node_latest $iterm] - $added) / $::stage_delay)}]
    if {$count > 0} {
      lassign [$iterm getAvgXY] found x y
      set source $net
      for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [odb::dbInst_create [ord::get_db_block] $::delay_master clock_balance_$::balance_buffers]
        set next [odb::dbNet_create [ord::get_db_block] clock_balance_net_$::balance_buffers]
        $next setSigType CLOCK
        [$buffer findITerm A] connect $source
        [$buffer findITerm X] connect $next
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend ::balance_created $buffer
        set source $next
        incr ::balance_buffers
      }
      $iterm disconnect
      $iterm connect $source
      lappend ::balance_chains [list [lrange $::balance_created end-[expr {$count - 1}] end] $iterm]
      incr ::balance_nodes
    }
    if {!$sink} {
      balance_delay [chain_output [$iterm getInst]] [expr {$added + max($count, 0) * $::stage_delay}]
    }
  }
}
set ::balance_buffers 0
set ::balance_nodes 0
set ::balance_created {}
set ::balance_chains {}
balance_delay $root 0.0
utl::info FLW 997 [format "Latest core_clk sink %.3f ns; %d tree nodes and sinks delayed by %d buffers" $::target $::balance_nodes $::balance_buffers]
detailed_placement

# BALANCE CHAINS IN ONE ROW
# Legalization stacks a chain's buffers over neighbouring rows, a few sites apart, and
# the hops between them then route on Metal2 and Metal3 outside the cells: 39 of the
# 104 clock segments below Metal4 on a trial of run r15's top routed without the clock
# spacing rule (pre_global_route.tcl). Each
# chain whose load is a cell in a row is set in that row, its buffers abutting each
# other and the load, so that every hop lies inside the two cells that it joins. The
# chain goes on the side of the load's input pin when those sites are free, and
# otherwise on the other side, flipped so that its pins still face the load. A chain
# with no free run of sites beside its load goes in the row above or below, its last
# buffer over the load. Failing both, it goes beside its load over movable cells, and
# legalization moves those cells aside while the chain and its load are locked.
# The padding of pin-dense cells counts as taken. On the same trial, 42 of the 69
# chains were set so, and the routed top had 83 segments, 20 of them on balance nets.
# Rows at the top are split at the macros, so a row is looked up by x as well as y.
# Looked up by y alone, the first piece of the row was taken, and on run r16's placed
# top only 29 of the 76 chains were set, against 71 of 76 with the lookup by x.
source $::env(FLOW_DIR)/common/row_sites.tcl

# Buffers abutting from x1 in a row, the last one at the load's end of the run.
proc place_chain {buffers row x1 side width} {
  set orient [$row getOrient]
  set y [[$row getBBox] yMin]
  set x [expr {$side eq "left" ? $x1 : $x1 + $width * ([llength $buffers] - 1)}]
  set step [expr {$side eq "left" ? $width : -$width}]
  foreach buffer $buffers {
    $buffer setOrient [expr {$side eq "left" ? $orient : [mirrored_orient $orient]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    dict lappend ::row_cells $y $buffer
    incr x $step
  }
}

set block [ord::get_db_block]
row_cells $block
set in_row 0
set pushed 0
set ::chain_fixed {}
foreach chain $::balance_chains {
  lassign $chain buffers load
  set anchor [$load getInst]
  if {[[$anchor getMaster] isBlock]} continue
  set abox [$anchor getBBox]
  set row [row_of $block [$abox yMin] [expr {([$abox xMin] + [$abox xMax]) / 2}]]
  if {$row eq "NULL"} continue
  set width [[[lindex $buffers 0] getMaster] getWidth]
  set total [expr {$width * [llength $buffers]}]
  lassign [$load getAvgXY] found pin_x pin_y
  set input_left [expr {$pin_x < ([$abox xMin] + [$abox xMax]) / 2}]
  set placed 0
  foreach side [expr {$input_left ? {left right} : {right left}}] {
    if {$side eq "left"} {
      set x1 [expr {[$abox xMin] - $total}]
      set x2 [$abox xMin]
    } else {
      set x1 [$abox xMax]
      set x2 [expr {[$abox xMax] + $total}]
    }
    if {![span_free $block $row $x1 $x2 $buffers]} continue
    # The chain runs towards the load: from the left on the left, from the right on the right.
    place_chain $buffers $row $x1 $side $width
    set placed 1
    break
  }
  # Else in the row above or below, the chain's last buffer over the load.
  if {!$placed} {
    set site [[$row getSite] getWidth]
    set height [expr {[$abox yMax] - [$abox yMin]}]
    foreach y [list [$abox yMax] [expr {[$abox yMin] - $height}]] {
      set other [row_of $block $y [expr {([$abox xMin] + [$abox xMax]) / 2}]]
      if {$other eq "NULL"} continue
      set side [expr {$input_left ? "left" : "right"}]
      for {set last [expr {[$abox xMin] - $width + $site}]} {$last <= [$abox xMax] - $site} {incr last $site} {
        set x1 [expr {$side eq "left" ? $last - $total + $width : $last}]
        if {[span_free $block $other $x1 [expr {$x1 + $total}] $buffers]} {
          place_chain $buffers $other $x1 $side $width
          set placed 1
          break
        }
      }
      if {$placed} break
    }
  }
  # Else beside the load in its row, over movable cells, which the legalization
  # below moves out of the way while the chain and its load stay locked.
  if {!$placed} {
    foreach side [expr {$input_left ? {left right} : {right left}}] {
      set x1 [expr {$side eq "left" ? [$abox xMin] - $total : [$abox xMax]}]
      if {![span_free $block $row $x1 [expr {$x1 + $total}] $buffers 1]} continue
      place_chain $buffers $row $x1 $side $width
      foreach inst [concat $buffers [list $anchor]] {
        $inst setPlacementStatus LOCKED
        lappend ::chain_fixed $inst
      }
      incr pushed
      break
    }
  }
  incr in_row $placed
}
utl::info FLW 907 "[llength $::balance_chains] balance chains: $in_row set beside their load on free sites, $pushed over movable cells"
detailed_placement
foreach inst [lsort -unique $::chain_fixed] {
  $inst setPlacementStatus PLACED
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# The shift protocol holds both resets inactive and leaves the FIFO crossings
# uncaptured in shift, so the acc_clk tree needs no delay against the core_clk one:
# the lockup latch takes the only hop between the trees (top floorplan note, clocks).

# REPAIR
source $::env(FLOW_DIR)/common/repair.tcl
repair_timing_helper
if {[remove_rebuffer_strings]} {
  estimate_parasitics -placement
  repair_timing_helper -skip_buffering
}
detailed_placement
check_placement -verbose
global_connect
