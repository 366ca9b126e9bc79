source [file join [file dirname [info script]] scan_path.tcl]
read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
set design [$block getName]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# SLICE CHAIN LENGTHS
# The top counts a chain through a slice instance with the length that the slice's
# own run found for that chain.
set slice_lengths {}
if {[info exists ::env(SCAN_SLICE_CHAINS)] && $::env(SCAN_SLICE_CHAINS) ne ""} {
  set file [open $::env(SCAN_SLICE_CHAINS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] >= 2} {
      dict set slice_lengths [lindex $line 0] [lindex $line 1]
    }
  }
  close $file
}

# CHAINS
set scan_flops {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    dict set scan_flops [$inst getName] 0
  }
}

# A chain that cannot be followed is listed with length 0, so the simulation still
# shows what comes out of it.
set chains {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set after "scan_in\[$chain\]"
  set route {}
  set end ""
  while {$net ne "NULL"} {
    set sinks [scan_sinks $net $inversions]
    if {[llength $sinks] != 1} {
      set names [lmap sink $sinks {expr {[lindex $sink 0] eq "port" ? [[lindex $sink 1] getName] : [pin_name [lindex $sink 1]]}}]
      fail [join [list "chain $chain: [llength $sinks] scan inputs after $after" {*}[lrange $names 0 3]] {, }]
      break
    }
    lassign [lindex $sinks 0] kind object inversions
    if {$kind eq "port"} {
      set end [$object getName]
      break
    }
    set inst [$object getInst]
    set after [$inst getName]
    switch $kind {
      flop {
        if {[dict get $scan_flops $after]} {
          fail "chain $chain: $after is reached twice"
          break
        }
        dict set scan_flops $after 1
        incr length
        set net [[$inst findITerm Q] getNet]
      }
      latch {
        lappend route "latch $after"
        set net [[$inst findITerm Q] getNet]
      }
      block {
        set pin [[$object getMTerm] getName]
        set index [string trim [string range $pin [string first \[ $pin] end] {[]}]
        if {![dict exists $slice_lengths $index] || [dict get $slice_lengths $index] == 0} {
          fail "chain $chain: no slice chain length for $after/$pin"
          break
        }
        lappend route "$after $index"
        incr length [dict get $slice_lengths $index]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }

  set whole 0
  if {$end eq ""} {
    if {$net eq "NULL"} {
      fail "chain $chain: the scan path ends at $after"
    }
  } elseif {$end ne "scan_out\[$chain\]"} {
    fail "chain $chain: scan_in\[$chain\] reaches $end"
  } elseif {$inversions % 2} {
    fail "chain $chain: the scan path inverts, through $inversions inverters"
  } else {
    set whole 1
  }
  lappend chains $chain [expr {$whole ? $length : 0}] $route
  if {$whole} {
    puts [join [list "chain $chain: $length cycles" {*}$route] {, }]
  }
}
set chain_count [expr {[llength $chains] / 3}]

# TOP NUMBERING
# Chains 0 to 3 are the top's own flops, and chain 4+4s+c is chain c of slice s
# without a top flop on it.
if {[dict size $slice_lengths]} {
  foreach {chain length route} $chains {
    set blocks [lmap step $route {expr {[lindex $step 0] eq "latch" ? [continue] : $step}}]
    if {$chain < 4} {
      if {[llength $blocks]} {
        fail "chain $chain passes [join $blocks {, }]"
      }
      continue
    }
    set slice [expr {($chain - 4) / 4}]
    set index [expr {($chain - 4) % 4}]
    if {$length == 0} continue
    set own [expr {$length - [dict get $slice_lengths $index]}]
    if {$blocks ne [list "u_slice$slice $index"] || $own != 0} {
      fail "chain $chain is not chain $index of u_slice$slice alone ([join $blocks {, }], $own top flops)"
    }
  }
}

# COVERAGE
set missed [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]
if {[llength $missed]} {
  fail "[llength $missed] scan flops on no chain, such as [lindex $missed 0]"
}
if {$chain_count == 0} {
  fail "no scan chain found in $design"
}
puts "$design: $chain_count chains, [dict size $scan_flops] scan flops"

# OUTPUTS
set file [open $::env(SCAN_CHAINS) w]
foreach {chain length route} $chains {
  puts $file "$chain $length"
}
close $file

# Cells that drive nothing (fill, tap, antenna diodes) are left out of the netlist.
foreach inst [$block getInsts] {
  set drives 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {OUTPUT INOUT}} {
      set drives 1
    }
  }
  if {!$drives} {
    odb::dbInst_destroy $inst
  }
}
write_verilog $::env(SCAN_NETLIST)

if {$failures} {
  puts "SCAN CHAINS FAIL $failures"
  exit 1
}
puts "SCAN CHAINS PASS"
