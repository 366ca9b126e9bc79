source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc record {ok message} {
  global report failures
  set line "[expr {$ok ? {pass} : {FAIL}}] $message"
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

# UNMATCHED CONSTRAINTS
# Every object query in the SDC is counted, and one that finds nothing is a failure.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::ci_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [ci_COMMAND {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND [lindex $args end]"
    }
    return $found
  }]
}

# Asynchronous inputs are bounded by set_max_delay instead of an input delay, so the
# ports named after -from are kept.
set bounded_inputs {}
rename ::set_max_delay ::ci_set_max_delay
proc ::set_max_delay {args} {
  set from [lsearch -exact $args -from]
  if {$from >= 0} {
    foreach object [lindex $args [expr {$from + 1}]] {
      if {![catch {get_full_name $object} name] && [get_ports -quiet $name] ne ""} {
        lappend ::bounded_inputs $name
      }
    }
  }
  # The SDC reader parses each calling frame's command as a list, so no {*} here.
  set command [linsert $args 0 ci_set_max_delay]
  return [uplevel 1 $command]
}
read_sdc $::env(SDC_FILE)
record [expr {![llength $unmatched]}] "constraints matching nothing: [llength $unmatched] [lrange $unmatched 0 9]"

# UNCONSTRAINED ENDPOINTS
set checks {
  unconstrained_endpoints {0 0 0 0 1 0 0}
  registers_without_clock {0 0 0 1 0 0 0}
  inputs_without_delay {1 0 0 0 0 0 0}
  outputs_without_delay {0 1 0 0 0 0 0}
  combinational_loops {0 0 0 0 0 1 0}
}
foreach {name flags} $checks {
  set errors [sta::check_timing_cmd {*}$flags]
  set objects [join [lmap error $errors {lrange $error 1 end}]]
  if {$name eq "inputs_without_delay"} {
    set bounded [lmap object $objects {expr {$object in $bounded_inputs ? $object : [continue]}}]
    set objects [lmap object $objects {expr {$object in $bounded_inputs ? [continue] : $object}}]
    puts "inputs bounded by set_max_delay: [llength $bounded] $bounded"
  }
  record [expr {[llength $objects] == 0}] "$name: [llength $objects] [lrange $objects 0 9]"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  record [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name fixed ([$inst getPlacementStatus])"
  record [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] \
    && [$box yMax] <= [$core yMax]}] "macro $name inside the core"
  lassign [$inst getLocation] x y
  record [expr {$x % $grid == 0 && $y % $grid == 0}] "macro $name on the manufacturing grid"
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    set apart [expr {[$box xMax] <= [$them xMin] || [$them xMax] <= [$box xMin] || [$box yMax] <= [$them yMin] \
      || [$them yMax] <= [$box yMin]}]
    if {!$apart} {
      record 0 "macro $name overlaps [$other getName]"
    }
  }
}
record [expr {[llength $macros] > 0}] "[llength $macros] macros found"

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne $type} {
      incr floating
      if {$floating <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] not on a $type net"
      }
    }
  }
}
record [expr {$floating == 0}] "supply pins off their nets: $floating"

# After global placement the cells are not yet on rows, so check_power_grid judges
# the grid alone, and each macro supply pin must hold a via of its net.
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set ok [expr {![catch {check_power_grid -net [$net getName] -floorplanning} result] && $result}]
  record $ok "check_power_grid [$net getName]"
  set vias [concat {*}[lmap swire [$net getSWires] {
    lmap sbox [$swire getWires] {expr {[$sbox isVia] ? $sbox : [continue]}}
  }]]
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} continue
    set reached 0
    foreach geometry [$iterm getGeometries] {
      set geometry [lindex $geometry 1]
      foreach via $vias {
        if {[$via xMin] < [$geometry xMax] && [$via xMax] > [$geometry xMin] && [$via yMin] < [$geometry yMax] \
            && [$via yMax] > [$geometry yMin]} {
          set reached 1
          break
        }
      }
      if {$reached} break
    }
    record $reached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] reached by the grid"
  }
}

close $report
if {$failures} {
  puts "CI GATE FAIL: $failures"
  exit 1
}
puts "CI GATE PASS"
