set block [ord::get_db_block]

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

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ACC_CLK LATENCY
# In shift both clocks come from the tester in phase, and the FIFO's crossings and
# raw resets are timed between the two trees. The core_clk register tree is as late
# as the slices' insertion delay, so a buffer chain is put at the acc_clk root. The
# chain scales less than the tree from slow to fast, so it grows until the sum of the
# two corners' differences of mean register arrival turns negative, which leaves
# acc_clk slightly late at slow and slightly early at fast. It uses sg13g2_buf_4 two
# rows apart, because a cluster of the tree's sg13g2_buf_16 would make a hot spot for
# IR drop, and runs north, so that its nets take Metal4 (Metal5 around the FIFO
# overflowed with a chain running west).
proc insert_root_buffer {port_net master name} {
  set block [ord::get_db_block]
  set inner [odb::dbNet_create $block ${name}_net]
  $inner setSigType CLOCK
  set root ""
  foreach iterm [$port_net getITerms] {
    set root [$iterm getInst]
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $inner
  lassign [$root getLocation] x y
  $buffer setLocation $x [expr {$y + round(7.56 * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc latency_gaps {} {
  return [lmap corner {slow fast} {expr {[mean_clock_arrival core_clk $corner] - [mean_clock_arrival acc_clk $corner]}}]
}

set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set port_net [[$block findBTerm acc_clk] getNet]
lassign [latency_gaps] slow_gap fast_gap
utl::info FLW 974 [format "core_clk registers %.3f ns after acc_clk at slow, %.3f ns at fast" $slow_gap $fast_gap]
set count 0
while {$slow_gap + $fast_gap > 0 && $count < 60} {
  incr count
  insert_root_buffer $port_net $buffer_master acc_clk_delay_$count
  estimate_parasitics -placement
  lassign [latency_gaps] slow_gap fast_gap
}
utl::info FLW 975 [format "%d buffers at the acc_clk root; core_clk registers now %.3f ns after acc_clk at slow, %.3f ns at fast" \
  $count $slow_gap $fast_gap]

# CROSSING AND RESET DELAYS
# Even with equal means, the derates leave shift hold on the FIFO synchronizers' first
# stages and removal from the raw resets short by a tenth of the insertion delay.
# Their func paths are bounded by one core_clk period, so each gets a delay cell.
proc insert_delay {net loads master name} {
  set block [ord::get_db_block]
  set inner [odb::dbNet_create $block ${name}_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
}

set delay_master [[ord::get_db] findMaster sg13g2_dlygate4sd3_1]
set delayed 0
foreach inst [$block getInsts] {
  if {![string match u_fifo.*_sync.meta* [$inst getName]]} continue
  set data [$inst findITerm D]
  set net [$data getNet]
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} continue
  incr delayed
  insert_delay $net [list $data] $delay_master crossing_delay_$delayed
}
foreach port {core_rst_n acc_rst_n} {
  set net [[$block findBTerm $port] getNet]
  insert_delay $net [$net getITerms] $delay_master ${port}_delay
}
utl::info FLW 976 "Delay cells on $delayed synchronizer inputs and both reset ports"
estimate_parasitics -placement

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
