# ECO ROUND
# Repairs a routed database (ECO_INPUT) against parasitics extracted from its own wires
# in a session of its own (ECO_SPEF, from extract_stage.tcl), and routes again only the
# nets whose cells were added, resized or moved, so that the rest of the wiring, and
# with it the extracted timing, stays as it is. Antennas are repaired on the detailed
# routes. The flow runs two rounds: the second repairs what the first round's routing
# changed. A last round (ECO_MODE = electrical) buffers what is left over a slew or
# capacitance limit, and where setup still fails resizes cells and sets endpoint flops
# beside their drivers.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/repair.tcl
source $::env(FLOW_DIR)/common/clock_reroute.tcl
source $::env(FLOW_DIR)/common/repeaters.tcl
load_design $::env(ECO_INPUT).odb 5_route.sdc
set block [ord::get_db_block]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.05}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 0.04}]

# CONSTRAINTS AND PARASITICS
# Placement estimates cannot stand beside the extracted values (EST-0104 in repair),
# so nets that the repair creates go without parasitics until the next round's
# extraction, which is why the flow runs two rounds. The parasitics are read before
# the constraints, as sign-off reads them, because the SDCs take each port's
# reference register from the clock arrivals when they are read: on run r12's top,
# read the other way round, the reference was 0.146 ns early at slow against
# sign-off's (flow/common/port_offsets.tcl).
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/common/layer_rc.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_SPEF)_$corner.spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_count 20 -digits 4

# ELECTRICAL VIOLATORS
# repair_design left two nets of run r12's slice over their limits after both rounds,
# though the second round's extraction showed them: 2.518 ns of slew on a nor4_2 that
# drives four gates 320 to 420 um away, and 66.1 fF on an SRAM output. A net whose
# driver or port breaks a slew or capacitance limit gets a buffer beside its driver
# that takes over all its loads. A load over the slew limit gets a buffer beside
# itself instead, because the wire, not the driver, sets its slew: on run r14's slice
# three rounds of buffers beside the driver left 1.6 mm of routed wire in front of an
# SRAM data pin, at 0.91 ns against its 0.595 ns. Clock nets are left to the tree.
# The list is read from the report of the worst pins, since with -violators the report
# left out an SRAM output at 64.5 fF against 64 that it listed as violated without it
# (run r17's slice, electrical round), and sign-off then failed on that pin.
proc electrical_violators {} {
  set count 2000
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_count $count -digits 4 -no_line_splits
  set report [sta::redirect_string_end]
  if {[regexp -all {\(VIOLATED\)} $report] >= $count} {
    error "electrical_violators: $count or more pins over a limit, more than the report lists"
  }
  set violators {}
  foreach line [split $report \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set load [expr {[llength $pin] && [get_property $pin direction] eq "input"}]
    if {![llength $pin]} {
      set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
      error "electrical_violators: no pin or port $name in the violator report"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {CLOCK POWER GROUND}} continue
    dict lappend violators [$db_net getName] [expr {$load ? [get_full_name $pin] : "driver"}]
  }
  return $violators
}

proc buffer_electrical_violators {} {
  set block [ord::get_db_block]
  set count 0
  dict for {net_name pins} [electrical_violators] {
    set net [$block findNet $net_name]
    set name [string map {[ _ ] _ . _ / _ \\ _} $net_name]

    # Buffers at the loads
    foreach pin_name [lsort -unique $pins] {
      if {$pin_name eq "driver"} continue
      set pin [get_pins $pin_name]
      set load [sta::sta_to_db_pin $pin]
      lassign [$load getAvgXY] found x y
      if {!$found} {
        lassign [[$load getInst] getLocation] x y
      }
      # A macro pin sits on the macro's edge. The buffer goes out through that edge
      # past the halo, where the rows start again.
      set inst [$load getInst]
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
        set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
          [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
          0 {set x [expr {[$box xMin] - $halo}]}
          1 {set x [expr {[$box xMax] + $halo}]}
          2 {set y [expr {[$box yMin] - $halo}]}
          3 {set y [expr {[$box yMax] + $halo}]}
        }
      }
      insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name load_buffer_$name -net_name ${name}_load
      utl::info FLW 983 "Load $pin_name of net $net_name over the slew limit: buffer load_buffer_$name beside it"
      incr count
    }

    # Buffer at the driver
    if {"driver" ni $pins} continue
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::warn FLW 985 "Net $net_name breaks a limit and has no driving cell; left as it is"
      continue
    }
    lassign [$driver getAvgXY] found x y
    if {!$found} {
      lassign [[$driver getInst] getLocation] x y
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets $net_name] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name electrical_buffer_$name -net_name ${name}_buffered
    utl::info FLW 986 "Net $net_name over a slew or capacitance limit: buffer electrical_buffer_$name beside [[$driver getInst] getName]"
    incr count
  }
  utl::info FLW 987 "$count buffers added for slew or capacitance limits"
}

# The last round of each level runs with ECO_MODE = electrical: it buffers the nets
# that the previous round left over a limit, as its extraction shows them. Where setup
# still fails, it also resizes cells (ECO_LAST_SIZING) and sets failing endpoint flops
# onto their far drivers (ECO_PULL_DISTANCE in um, 0 for none). It writes its input
# again unchanged when it has none of these to do.
set electrical_only [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "electrical"}]
set pull_um [expr {[info exists ::env(ECO_PULL_DISTANCE)] ? $::env(ECO_PULL_DISTANCE) : 0}]
set last_sizing [expr {[info exists ::env(ECO_LAST_SIZING)] && $::env(ECO_LAST_SIZING)}]
if {$electrical_only && ![dict size [electrical_violators]]
    && !($last_sizing && [worst_slack -max] < 0)
    && !($pull_um > 0 && [pull_failing_endpoints slow $pull_um 1.0 0.0 100 1])} {
  utl::info FLW 984 "No net over a slew or capacitance limit; the database is written unchanged"
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
  exit
}

# SNAPSHOT
# A cell counts as changed when its master, place or any pin's net changes, so that
# pin swaps and buffering also route the affected nets again.
proc inst_state {inst} {
  set pins [lmap iterm [$inst getITerms] {
    expr {[$iterm getNet] eq "NULL" ? [continue] : [list [[$iterm getMTerm] getName] [[$iterm getNet] getName]]}
  }]
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [inst_state $inst]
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
# The last round's resizing sees this round's extraction, unlike the third round's,
# whose setup repair stops at RSZ-0074 on a net that the incremental global route
# reaches only in part (runs r17 and r18, slice). Trials from r18's third-round slice
# that let that repair finish ended worse after routing: -0.212 ns with sizing alone
# (its own timing read +0.019 ns), -0.198 ns with repeaters on paths within 0.25 ns,
# and -0.210 ns with repeaters on the paths that failed before the repair, against
# -0.131 ns. In the last round, on r18's slice, sizing only (9 cells) and then the
# endpoints within 0.1 ns set onto their drivers (4 flops) took the flow's extracted
# setup from -0.131 to +0.011 ns; the endpoints moved alone, -0.089 ns; the sizing
# and the failing endpoints only, -0.017 ns; repeaters on the failing paths instead,
# -0.209 ns. The window of 0.1 ns covers the difference between the repair's timing
# and the extraction after routing.
if {$electrical_only} {
  if {$last_sizing && [worst_slack -max] < 0} {
    if {[catch {repair_timing -setup -setup_margin 0 -skip_pin_swap -skip_gate_cloning \
        -skip_buffering -skip_buffer_removal -verbose} message]} {
      utl::warn FLW 999 "Setup repair stopped: $message"
    }
    report_worst_slack -max -digits 3
  }
  if {$pull_um > 0} {
    pull_failing_endpoints slow $pull_um 1.0 0.1 100
  }
  buffer_electrical_violators
} else {
  repair_design -verbose
  buffer_electrical_violators
  # Setup repair has stopped with RSZ-0074 at the top, on a net whose global route
  # reaches only some of its pins. What it did is kept. With extracted parasitics the
  # repair can resize and swap pins but not buffer (RSZ-0075), so it leaves no buffer
  # strings, and removing buffers here stops the incremental router (GRT-0703).
  if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose} message]} {
    utl::warn FLW 999 "Setup repair stopped: $message"
  }
  # Long wires on the paths that still fail get repeaters (flow/common/repeaters.tcl),
  # since the setup repair cannot buffer here; the next round times and sizes them on
  # their extracted wires. Ahead of the setup repair, on run r12's slice, the repair
  # then worked on repeater nets without parasitics, and two rounds ended at -0.324 ns;
  # after it, -0.179 ns. ECO_REPEATER_SPAN is in um, and 0 leaves them out, as in the
  # rounds that no other round follows with a repair. The failing paths of run r17's
  # slice held weak gates driving one load 210 to 260 um away at 0.33 to 0.58 ns. With
  # a span of 150 um in place of 300, the rounds from the same routed slice (a trial
  # that matched r17 at every stage) ended at -0.131 ns and -0.293 ns of TNS, against
  # r17's -0.183 and -5.271 ns.
  set repeater_span [expr {[info exists ::env(ECO_REPEATER_SPAN)] ? $::env(ECO_REPEATER_SPAN) : 150}]
  if {$repeater_span > 0} {
    insert_path_repeaters slow $repeater_span 500
  }
  # Hold repair has stopped with RSZ-3009 on a register output whose buffering fails.
  # That driver's net is then kept out of the repair and the repair runs again, up to
  # five times; every net so kept is named in the log.
  set kept {}
  for {set attempt 0} {$attempt < 5} {incr attempt} {
    if {![catch {repair_timing -hold -hold_margin $hold_margin -verbose} message]} break
    if {![regexp {drvr_pin '([^']+)'} $message -> pin_name]} {
      utl::warn FLW 995 "Hold repair stopped: $message"
      break
    }
    set pin [get_pins $pin_name]
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    $net setDoNotTouch 1
    lappend kept $net
    utl::warn FLW 996 "Hold repair stopped on $pin_name; its net [$net getName] is kept out and the repair runs again"
  }
  foreach net $kept {
    $net setDoNotTouch 0
  }
}
foreach buffer [$block getInsts] {
  if {[string match output_buffer_* [$buffer getName]]} {
    $buffer setDoNotTouch 0
  }
}

# LEGALIZATION
# Unchanged cells are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 994 "Placement check after legalization: $message"
}

# ROUTING
# Only the nets of new, resized or moved cells, and nets without wires, lose their
# wires and are routed again.
set touched {}
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [inst_state $inst]} continue
  incr changed
  # A macro stays where it is, so only its pins that changed net are routed again.
  # A buffer at one SRAM pin would otherwise reroute every net of that SRAM.
  set kept {}
  if {[[$inst getMaster] isBlock] && [dict exists $before $name]} {
    set kept [lindex [dict get $before $name] end]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}
        && [list [[$iterm getMTerm] getName] [$net getName]] ni $kept} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    dict set touched [$net getName] $net
  }
}

foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 997 "$changed cells new, resized or moved; [dict size $touched] nets routed again"
global_route -end_incremental
global_connect
# Clock nets that lost their wires here are held to straight guides where the
# incremental route detours (flow/common/clock_nets.tcl).
straighten_clock_detours 1

set route_args [list -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt -verbose 1]
foreach {variable flag} {OR_SEED -or_seed VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    lappend route_args $flag $::env($variable)
  }
}

# The router can leave a violation that it keeps rerouting in place. The nets in
# its report then lose their wires and are routed again, twice at most.
proc violating_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {srcs:(.*)} $line -> sources]} {
      foreach source $sources {
        if {[string match net:* $source]} {
          dict set nets [string range $source 4 end] 1
        }
      }
    }
  }
  close $file
  return [dict keys $nets]
}

proc route_clean {route_args report} {
  set block [ord::get_db_block]
  detailed_route {*}$route_args
  # Run r11 kept the same 8 spacing faults against VDD through every retry, at 25
  # minutes a route, so a retry that leaves the same nets in violation ends the loop.
  set previous {}
  for {set retry 0} {$retry < 2} {incr retry} {
    set names [lsort [violating_nets $report]]
    if {![llength $names] || $names eq $previous} break
    set previous $names
    foreach name $names {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ {}} $name]]
      }
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::warn FLW 998 "Routing violations on [join $names {, }]; their nets are routed again"
    detailed_route {*}$route_args
  }
}

set drc_report $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_drc.rpt
route_clean $route_args $drc_report

# CLOCK NETS
# Clock nets above the leaf buffers that still run below Metal4 are routed again on
# Metal4 and Metal5, in the last round only, since it takes about ten minutes on the
# slice.
set clock_rounds [expr {[info exists ::env(ECO_CLOCK_ROUNDS)] ? $::env(ECO_CLOCK_ROUNDS) : 3}]
if {$clock_rounds > 0} {
  reroute_clock_nets $route_args $clock_rounds
}

# ANTENNAS
# As in the flow's routing stage: diodes on the detailed routes, then routing again.
# Run r11's first round placed two diodes under the supply's Metal2 jumpers
# (pdn_jumpers.tcl), where their Metal1 pin has no access that keeps Metal2 spacing to
# the jumper, and the router kept those spacing faults through 64 iterations. The
# diodes are therefore placed with a placement blockage over each Metal2 shape of the
# supply nets, one site wider on each side, which is removed again after the repair.
proc supply_metal2_keepouts {} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set blockages {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "Metal2"} continue
        lappend blockages [odb::dbBlockage_create $block [expr {[$sbox xMin] - $site_width}] [$sbox yMin] \
          [expr {[$sbox xMax] + $site_width}] [$sbox yMax]]
      }
    }
  }
  return $blockages
}
# The repair places its diodes without the pin-access padding, and two diodes sat
# beside pin-dense cells after run r14's first round at each level. The site on each
# side of a pin-dense cell is blocked as well while the repair runs.
proc padding_keepouts {} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set blockages {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} continue
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals < 5} continue
    set box [$inst getBBox]
    lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $site_width}] [$box yMin] \
      [$box xMin] [$box yMax]]
    lappend blockages [odb::dbBlockage_create $block [$box xMax] [$box yMin] \
      [expr {[$box xMax] + $site_width}] [$box yMax]]
  }
  return $blockages
}
proc repair_antennas_clear_of_supply {} {
  set blockages [supply_metal2_keepouts]
  utl::info FLW 989 "Diodes kept off [llength $blockages] Metal2 supply shapes"
  set padding [padding_keepouts]
  utl::info FLW 988 "Diodes kept out of the padding of [expr {[llength $padding] / 2}] pin-dense cells"
  lappend blockages {*}$padding
  set status [catch {repair_antennas} message]
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  if {$status} {
    error $message
  }
}
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas_clear_of_supply
  route_clean $route_args $drc_report
  incr rounds
}

check_antennas -report_file $::env(REPORTS_DIR)/$::env(ECO_OUTPUT)_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect

# RESULT
# Extraction drops the router's patches, so it runs on the written database in a
# session of its own (extract_stage.tcl).
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 994 "Placement check after fill: $message"
}
