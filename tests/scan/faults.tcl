source [file join [file dirname [info script]] scan_path.tcl]
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

proc chain_flops {chain} {
  global block
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net 0]
    if {[llength $sinks] != 1 || [lindex $sinks 0 0] ne "flop"} break
    set inst [[lindex $sinks 0 1] getInst]
    lappend flops $inst
    set net [[$inst findITerm Q] getNet]
  }
  return $flops
}

proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

proc tie_low {name} {
  global block db
  set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$tie findITerm L_LO] connect $net
  return $net
}

# FAULTS
# SCAN_FAULTS lists chain:fault pairs, each fault placed at the middle flop of the chain.
foreach entry $::env(SCAN_FAULTS) {
  lassign [split $entry :] chain fault
  set flops [chain_flops $chain]
  set middle [expr {[llength $flops] / 2}]
  set flop [lindex $flops $middle]
  switch $fault {
    open {
      [$flop findITerm SCD] disconnect
    }
    stuck {
      reconnect [$flop findITerm RESET_B] [tie_low fault_stuck_$chain]
    }
    enable {
      reconnect [$flop findITerm SCE] [tie_low fault_enable_$chain]
    }
    inverted {
      set inverter [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] fault_inverter_$chain]
      set net [odb::dbNet_create $block fault_inverted_$chain]
      [$inverter findITerm A] connect [[$flop findITerm SCD] getNet]
      [$inverter findITerm Y] connect $net
      reconnect [$flop findITerm SCD] $net
    }
    skipped {
      reconnect [$flop findITerm SCD] [[[lindex $flops $middle-2] findITerm Q] getNet]
    }
    swapped {
      set this [$block findBTerm "scan_out\[$chain\]"]
      set other [$block findBTerm "scan_out\[[expr {$chain + 1}]\]"]
      set this_net [$this getNet]
      set other_net [$other getNet]
      $this disconnect
      $other disconnect
      $this connect $other_net
      $other connect $this_net
    }
    default {
      puts "FAIL unknown fault $fault"
      exit 1
    }
  }
  puts "chain $chain: $fault [expr {$fault eq "swapped" ? "with chain [expr {$chain + 1}]" : "at [$flop getName]"}]"
}
write_db $::env(SCAN_FAULTY_ODB)
