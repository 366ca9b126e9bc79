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
  dict set register_pins [get_full_name $pin] 1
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
    } elseif {![$master isBlock] && [dict exists $register_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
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
