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

# A leaf that takes an SRAM can end up with a long wire, and run r09 had 199 ps of
# clock slew at typical on a stage flop, so long clock wires are buffered again.
estimate_parasitics -placement
repair_clock_nets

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
