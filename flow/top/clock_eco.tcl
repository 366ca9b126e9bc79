# CLOCK FIXES OF THE TOP'S LAST ECO ROUND
# Sourced by flow/top/eco3.tcl ahead of the round's repair, on the second round's
# routed database with its extracted parasitics, so that the round's legalization,
# hold repair and routing take these changes. Arrivals are the slow corner's (the
# latest of the loaded corners). Each limit below is in ns of that corner.
#
# Sign-off holds each port register within 0.5 ns of the mean clock arrival over all
# registers of its clock, and the port budgets count from that mean. Run r11's trial
# top missed it on both sides (runs/r11_signoff_attempt.rst, runs/r12_release.rst):
#
# - Chain ends. Each top chain is walked north to south, so it ends in the south strip,
#   where the clock comes through the channel crossings, and in func its last flop is a
#   port register (scan_out keeps the stream's budget). A chain end more than
#   CHAIN_END_LIMIT from the mean changes places in its chain with the flop, within
#   CHAIN_END_REACH of its scan_out buffer, whose clock is nearest the mean, if that
#   gains at least CHAIN_END_GAIN. Neither a first synchronizer stage nor a flop that
#   drives one is taken, nor the flop just ahead of the end. Chain lengths stay as they
#   are, and the shift simulation follows the chains as routed.
# - Early port registers. The stream's input registers sit on shallow leaves, up to
#   0.67 ns ahead of the mean. A leaf with a port register more than EARLY_LIMIT ahead
#   gets buffers in series ahead of its leaf buffer (about STAGE_DELAY each), enough to
#   bring its earliest port register to EARLY_TARGET ahead of the mean, and never so
#   many that a port register on it comes more than LATE_CAP after the mean.
#
# Sign-off also holds clock pins to 150 ps of slew at typical. A register clock pin
# over CLOCK_SLEW_LIMIT at slow (about 140 ps at typical) gets a buffer of its own
# beside it, driven from its net.
set fix_block [ord::get_db_block]
set fix_db [ord::get_db]
set fix_dbu [[$fix_db getTech] getDbUnitsPerMicron]
set chain_end_limit 0.35
set chain_end_gain 0.15
set chain_end_reach [expr {600 * $fix_dbu}]
set chain_end_depth 3000
set clock_slew_limit 0.17
set early_limit 0.35
set early_target 0.25
set late_cap 0.30
set stage_delay 0.10

proc fix_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc fix_arrival {iterm} {
  set value [get_property [fix_sta_pin $iterm] arrival_max_rise]
  return [expr {$value eq "" || $value eq "INF" ? "" : $value}]
}

proc fix_clocks {iterm} {
  return [get_property [fix_sta_pin $iterm] clocks]
}

proc fix_clock_pin {inst} {
  foreach name {CLK GATE_N} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return "NULL"
}


# PORT REGISTERS
# Registers behind the data inputs and ahead of the outputs, with their clock. The
# scan inputs are left out, since func holds scan_en low.
set data_inputs [get_ports -quiet {s_axis_tdata[*] s_axis_tvalid s_axis_tlast m_axis_tready}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  dict set port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port]} {
    dict set port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]] 1
  }
}
set port_count {}
set port_pins {}
foreach inst [dict keys $port_registers] {
  if {[[$inst getMaster] isBlock]} continue
  set clock_pin [fix_clock_pin $inst]
  if {$clock_pin eq "NULL"} continue
  set arrival [fix_arrival $clock_pin]
  set clocks [fix_clocks $clock_pin]
  if {$arrival eq "" || [llength $clocks] != 1} continue
  set clock [get_name $clocks]
  dict incr port_count $clock
  lappend port_pins [list $clock_pin $clock $arrival]
}
# MEAN CLOCK ARRIVAL over all registers of each clock, macros aside.
set clock_mean {}
set clock_count {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {[[$inst getMaster] isBlock]} continue
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] != 1 || $arrival eq "" || $arrival eq "INF"} continue
  set clock [get_name $clocks]
  dict incr clock_count $clock
  dict set clock_mean $clock [expr {([dict exists $clock_mean $clock] ? [dict get $clock_mean $clock] : 0.0) + $arrival}]
}
dict for {clock count} $clock_count {
  dict set clock_mean $clock [expr {[dict get $clock_mean $clock] / $count}]
  utl::info FLW 970 [format "%s: %d registers, mean clock arrival %.3f ns; %d port registers" $clock $count \
    [dict get $clock_mean $clock] [expr {[dict exists $port_count $clock] ? [dict get $port_count $clock] : 0}]]
}
set port_mean $clock_mean

# CHAIN ENDS
proc fix_driver {net} {
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc fix_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The flop ahead of FLOP in its chain, through any buffers and delay cells that repair
# put on the scan path, or NULL.
proc fix_scan_previous {flop} {
  set scan_data [$flop findITerm SCD]
  if {$scan_data eq "NULL"} {
    return "NULL"
  }
  set driver [fix_driver [$scan_data getNet]]
  for {set hop 0} {$hop < 16 && $driver ne "NULL"} {incr hop} {
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || ![string match {sg13g2_buf_*} [[$inst getMaster] getName]]
        && ![string match {sg13g2_dlygate*} [[$inst getMaster] getName]]} {
      return "NULL"
    }
    set driver [fix_driver [$input getNet]]
  }
  return "NULL"
}

# The sink on a flop's Q net that leads, directly or through buffers and delay cells,
# to a scan input, or "" if there is none.
proc fix_is_path_cell {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match {sg13g2_buf_*} $master] || [string match {sg13g2_dlygate*} $master]}]
}

proc fix_leads_to_scan {iterm} {
  for {set hop 0} {$hop < 16} {incr hop} {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return 1
    }
    set inst [$iterm getInst]
    if {![fix_is_path_cell $inst]} {
      return 0
    }
    set next ""
    foreach sink [[[$inst findITerm X] getNet] getITerms] {
      if {[$sink isInputSignal]} {
        set next $sink
      }
    }
    if {$next eq ""} {
      return 0
    }
    set iterm $next
  }
  return 0
}

proc fix_scan_next_sink {flop} {
  foreach sink [[[$flop findITerm Q] getNet] getITerms] {
    if {[$sink isInputSignal] && [fix_leads_to_scan $sink]} {
      return $sink
    }
  }
  return ""
}

# The sink on a flop's Q net that leads to BTERM through buffers, with the flop.
proc fix_port_flop {bterm} {
  set driver [fix_driver [$bterm getNet]]
  set sink ""
  for {set hop 0} {$hop < 16 && $driver ne "NULL"} {incr hop} {
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return ""
    }
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list $inst $sink]
    }
    if {![fix_is_path_cell $inst]} {
      return ""
    }
    set sink [$inst findITerm A]
    set driver [fix_driver [$sink getNet]]
  }
  return ""
}

proc fix_drives_synchronizer {flop} {
  foreach sink [[[$flop findITerm Q] getNet] getITerms] {
    foreach pattern $::env(SCAN_SYNC_FIRST) {
      if {[string match $pattern [[$sink getInst] getName]]} {
        return 1
      }
    }
  }
  return 0
}

set reordered 0
foreach bterm [$fix_block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} continue
  set found [fix_port_flop $bterm]
  if {$found eq ""} continue
  lassign $found last last_sink
  if {$last_sink eq ""} {
    utl::warn FLW 971 "[$bterm getName] is driven by its flop without a buffer; its chain end is kept"
    continue
  }
  set last_clock_pin [fix_clock_pin $last]
  set clocks [fix_clocks $last_clock_pin]
  if {[llength $clocks] != 1 || ![dict exists $port_mean [get_name $clocks]]} continue
  set mean [dict get $port_mean [get_name $clocks]]
  set last_arrival [fix_arrival $last_clock_pin]
  if {$last_arrival eq "" || abs($last_arrival - $mean) <= $chain_end_limit} continue

  # Candidates: the chain's flops, walked back from its end, on the same clock, near
  # the port's buffer, neither a first synchronizer stage nor a crossing's source, and
  # not the flop just ahead of the last.
  lassign [fix_centre [$last_sink getInst]] anchor_x anchor_y
  set best ""
  set best_error [expr {abs($last_arrival - $mean) - $chain_end_gain}]
  set flop [fix_scan_previous $last]
  for {set depth 0} {$depth < $chain_end_depth && $flop ne "NULL"} {incr depth} {
    set candidate $flop
    set flop [fix_scan_previous $flop]
    if {$depth == 0} continue
    set clock_pin [fix_clock_pin $candidate]
    set candidate_clocks [fix_clocks $clock_pin]
    if {[llength $candidate_clocks] != 1 || [get_name $candidate_clocks] ne [get_name $clocks]} continue
    set first_stage 0
    foreach pattern $::env(SCAN_SYNC_FIRST) {
      if {[string match $pattern [$candidate getName]]} {
        set first_stage 1
      }
    }
    if {$first_stage || [fix_drives_synchronizer $candidate]} continue
    lassign [fix_centre $candidate] x y
    if {abs($x - $anchor_x) + abs($y - $anchor_y) > $chain_end_reach} continue
    set arrival [fix_arrival $clock_pin]
    if {$arrival eq ""} continue
    set error [expr {abs($arrival - $mean)}]
    if {$error < $best_error && [fix_scan_next_sink $candidate] ne ""} {
      set best $candidate
      set best_error $error
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    utl::warn FLW 972 [format "%s: last flop %s at %.3f ns against a mean of %.3f ns, and no flop of its chain within reach is nearer" \
      [$bterm getName] [$last getName] $last_arrival $mean]
    continue
  }
  # The two flops change places in the chain: the last takes the other's scan input and
  # successor, and the other takes the last's scan input and the port.
  set best_sink [fix_scan_next_sink $best]
  set best_in [[$best findITerm SCD] getNet]
  set last_in [[$last findITerm SCD] getNet]
  [$last findITerm SCD] disconnect
  [$last findITerm SCD] connect $best_in
  [$best findITerm SCD] disconnect
  [$best findITerm SCD] connect $last_in
  $best_sink disconnect
  $best_sink connect [[$last findITerm Q] getNet]
  $last_sink disconnect
  $last_sink connect [[$best findITerm Q] getNet]
  incr reordered
  utl::info FLW 975 [format "%s ends on %s (clock %.3f ns) in place of %s (%.3f ns); mean %.3f ns" \
    [$bterm getName] [$best getName] $best_arrival [$last getName] $last_arrival $mean]
}

# EARLY PORT REGISTERS
set delay_master [$fix_db findMaster sg13g2_buf_8]
set leaves {}
foreach entry $port_pins {
  lassign $entry clock_pin clock arrival
  set driver [fix_driver [$clock_pin getNet]]
  if {$driver eq "NULL" || ![fix_is_path_cell [$driver getInst]]} continue
  dict lappend leaves [[$driver getInst] getName] [list $clock $arrival]
}
set delayed 0
set stages 0
dict for {leaf entries} $leaves {
  set shift 0.0
  set cap 1e9
  foreach entry $entries {
    lassign $entry clock arrival
    set mean [dict get $clock_mean $clock]
    if {$mean - $arrival > $early_limit} {
      set shift [expr {max($shift, $mean - $early_target - $arrival)}]
    }
    set cap [expr {min($cap, $mean + $late_cap - $arrival)}]
  }
  if {$shift <= 0.0} continue
  set count [expr {int(ceil(min($shift, $cap) / $stage_delay))}]
  if {$count < 1} continue
  set leaf_inst [$fix_block findInst $leaf]
  set input [$leaf_inst findITerm A]
  set net [$input getNet]
  set box [$leaf_inst getBBox]
  for {set stage 0} {$stage < $count} {incr stage} {
    set name [format "clock_delay_%d" $stages]
    set buffer [odb::dbInst_create $fix_block $delay_master $name]
    set next [odb::dbNet_create $fix_block "${name}_net"]
    $next setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $next
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    set net $next
    incr stages
  }
  $input disconnect
  $input connect $net
  incr delayed
  utl::info FLW 978 [format "Leaf %s: %d buffers ahead of it for %.3f ns (%d port registers)" $leaf $count $shift [llength $entries]]
}
utl::info FLW 979 "$delayed leaves delayed by $stages buffers"

# CLOCK SLEW
set slew_master [$fix_db findMaster sg13g2_buf_4]
set buffered 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $clock_slew_limit} continue
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} continue
  set net [$iterm getNet]
  set name [format "clock_slew_buffer_%d" $buffered]
  set buffer [odb::dbInst_create $fix_block $slew_master $name]
  set local [odb::dbNet_create $fix_block "${name}_net"]
  $local setSigType CLOCK
  [$buffer findITerm A] connect $net
  $iterm disconnect
  $iterm connect $local
  [$buffer findITerm X] connect $local
  set box [$inst getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr buffered
  utl::info FLW 976 [format "Clock pin %s slew %.3f ns gets its own buffer %s" [get_full_name $pin] $slew $name]
}
utl::info FLW 977 "$reordered chain ends moved, $buffered clock pins buffered"
