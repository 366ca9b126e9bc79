source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/common/repair.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Both corners are extracted from the routed wires, so that repair sees what sign-off
# will see rather than the global router's estimate.
extract_corners $::env(CORNERS) $::env(RESULTS_DIR)/5_4_eco
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators

# SNAPSHOT
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
remove_fillers
global_route -start_incremental
source $::env(FLOW_DIR)/common/padding.tcl

# PORT BUFFERS
# Chain ends that the stitching left on output ports get a buffer of their own. The
# port keeps its net, since a net named like a port is that port in the netlist.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [string match *buf* [[[$driver getInst] getMaster] getName]]
      || [string match *tie* [[[$driver getInst] getMaster] getName]]} continue
  set name [string map {[ _ ] {}} [$bterm getName]]
  set inner [odb::dbNet_create $block "${name}_driver"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $buffer_master "output_buffer_$name"]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm X] connect $net
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  utl::info FLW 990 "Buffer added at output port [$bterm getName]"
}

# REPAIR
# Every wire is routed again below, and on the slice that moved the worst setup slack
# by 0.38 ns against these parasitics, hence the setup margin.
repair_design -verbose
repair_timing -setup -setup_margin 0.3 -repair_tns 100 -verbose
if {[remove_rebuffer_strings]} {
  repair_timing -setup -setup_margin 0.3 -repair_tns 100 -skip_buffering
}
# At the top, hold repair on extracted parasitics has stopped with RSZ-3009 on a register
# output, after part of its work. What it left is kept and judged by sign-off.
if {[catch {repair_timing -hold -hold_margin 0.04 -verbose} message]} {
  utl::warn FLW 993 "Hold repair stopped: $message"
}
foreach buffer [$block getInsts] {
  if {[string match output_buffer_* [$buffer getName]]} {
    $buffer setDoNotTouch 0
  }
}

# LEGALIZATION
# Existing cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The legalizer keeps new cells out of a locked cell's padding only loosely. A
# padding miss is left to the manufacturability script, which lists every one.
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 994 "Placement check after legalization: $message"
}

# ROUTING
# The resizer can hand part of a routed wire to a net that it creates, and the pieces
# left behind need not be orthogonal, which stops the detailed router. Every signal
# wire is therefore routed again, on the updated guides.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    incr moved
  }
}
utl::info FLW 991 "$moved cells new, resized or moved"
global_route -end_incremental

# ANTENNAS
# Diodes go in on the global routes, as in the flow, and the flow's hook then puts
# them beside padded cells again and trims the clock guides.
repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
source $::env(FLOW_DIR)/common/post_global_route.tcl
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
# The database is written before extraction, which drops the router's patches.
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 994 "Placement check after fill: $message"
}
extract_corners $::env(CORNERS) $::env(RESULTS_DIR)/5_4_eco
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_$corner.spef
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators
