# SETTINGS
# Largest accepted difference between the model and flat timing, in ns.
set tolerance 0.010
# Ports that the SDC bounds by set_max_delay -ignore_clock_latency. A Liberty arc
# can only be a check against the clock pin, so the two sides time them differently.
set exempt {core_rst_n acc_rst_n}

set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set work $::env(CHECK_WORK)
file mkdir $work

# DESIGN
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$side eq "flat"} {
  read_verilog $::env(CHECK_NETLIST)
  link_design rmu
  read_spef $::env(CHECK_SPEF)
} else {
  # One instance of the model, with the top's ports wired straight to it.
  read_liberty $::env(CHECK_MODEL)
  set in [open $::env(CHECK_NETLIST)]
  set header [lindex [split [read $in] ";"] 0]
  close $in
  set ports [lrange [regsub -all {[(),]} $header " "] 2 end]
  set wrapper $work/rmu_model_$corner.v
  set out [open $wrapper w]
  puts $out "module rmu_model ([join $ports ", "]);"
  set model_pins {}
  set widths {}
  foreach lib_port [get_lib_pins rmu_$corner/rmu/*] {
    set name [get_name $lib_port]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      set width [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : 0}]
      dict set widths $bus [expr {max($bit + 1, $width)}]
      dict set directions $bus [get_property $lib_port direction]
    } else {
      dict set widths $name 0
      dict set directions $name [get_property $lib_port direction]
    }
  }
  dict for {name width} $widths {
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    puts $out "  [dict get $directions $name] $range$name;"
    lappend model_pins ".$name\($name\)"
  }
  puts $out "  rmu u_model ([join $model_pins ", "]);"
  puts $out "endmodule"
  close $out
  read_verilog $wrapper
  link_design rmu_model
  set crossings_deferred 1
}

# CONSTRAINTS
# The views' SDC, read before the clocks are propagated, so that every port delay
# counts from the clock edge at its pin on both sides.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# PORT FIGURES
# Worst slack at each port for each check and edge, by capturing clock, and the
# clocks' insertion delay.
proc worst_slacks {port direction delay edge} {
  set from [expr {$direction eq "input" ? "-${edge}_from" : "-${edge}_to"}]
  set found {}
  foreach path_end [find_timing_paths $from $port -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
    if {[$path_end is_unconstrained]} continue
    set clock [get_property $path_end endpoint_clock]
    set clock [expr {$clock eq "" ? "none" : [get_name $clock]}]
    set slack [$path_end slack]
    if {![dict exists $found $clock] || $slack < [dict get $found $clock]} {
      dict set found $clock $slack
    }
  }
  return $found
}

proc port_figures {} {
  global exempt side
  set figures {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set name [get_name $port]
    if {$name in $exempt} continue
    set direction [get_property $port direction]
    foreach delay {max min} {
      foreach edge {rise fall} {
        dict for {clock slack} [worst_slacks $port $direction $delay $edge] {
          dict set figures "$direction $delay $edge $clock $name" [format %.4f [expr {$slack * 1e9}]]
        }
      }
    }
  }
  return $figures
}

proc flat_insertion {} {
  set figures {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    sta::redirect_string_begin
    report_clock_latency -clock $clock_name -include_internal_latency -digits 4
    set text [sta::redirect_string_end]
    foreach edge {rise fall} {
      if {![regexp "$edge -> $edge.*?\n\\s*(\\S+)\\s+(\\S+)\\s+latency\n" $text -> early late]} {
        error "no $edge latency for $clock_name in report_clock_latency:\n$text"
      }
      dict set figures "clock min $edge $clock_name insertion" [format %.4f $early]
      dict set figures "clock max $edge $clock_name insertion" [format %.4f $late]
    }
  }
  return $figures
}

proc model_insertion {model} {
  set in [open $model]
  set text [read $in]
  close $in
  set figures {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set pattern [string map [list CLOCK $clock_name] {pin\("CLOCK"\) \{(.*?)\n    \}}]
    if {![regexp $pattern $text -> body]} {
      error "no pin $clock_name in $model"
    }
    foreach delay {min max} {
      set pattern [string map [list DELAY $delay] {timing_type : DELAY_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("(\S+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("(\S+)"\);}]
      if {![regexp $pattern $body -> rise fall]} {
        error "no ${delay}_clock_tree_path on $clock_name in $model"
      }
      dict set figures "clock $delay rise $clock_name insertion" [format %.4f $rise]
      dict set figures "clock $delay fall $clock_name insertion" [format %.4f $fall]
    }
  }
  return $figures
}

proc insertion {} {
  if {$::side eq "flat"} {
    return [flat_insertion]
  }
  return [model_insertion $::env(CHECK_MODEL)]
}

# MEASURE
# Both sides keep the SDC's derate. On the model it applies to the output arcs only,
# as it will in integration. The model's checks and clock tree paths already carry
# the derate (liberty.tcl), and the SDC derates neither.
set figures [dict merge [port_figures] [insertion]]

set figures_file $work/flat_$corner.txt
if {$side eq "flat"} {
  set out [open $figures_file w]
  puts $out $figures
  close $out
  puts "Flat figures: [dict size $figures] in $figures_file"
  exit 0
}

# COMPARE
set in [open $figures_file]
set flat [read $in]
close $in
set report [open $work/model_check_$corner.txt w]
set failed 0
set worst {}
foreach key [lsort -unique [concat [dict keys $flat] [dict keys $figures]]] {
  if {![dict exists $flat $key] || ![dict exists $figures $key]} {
    puts $report "$key only in the [expr {[dict exists $flat $key] ? "flat design" : "model"}]"
    incr failed
    continue
  }
  set difference [expr {[dict get $figures $key] - [dict get $flat $key]}]
  puts $report [format "%-48s flat %9.4f model %9.4f difference %8.4f" $key [dict get $flat $key] [dict get $figures $key] $difference]
  lassign $key direction delay
  set group "$direction $delay"
  if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 0])} {
    dict set worst $group [list $difference $key]
  }
  if {abs($difference) > $tolerance} {
    incr failed
  }
}
close $report
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] difference key
  puts [format "%s %-10s largest difference %8.4f ns at %s" $corner $group $difference [lrange $key 2 end]]
}
puts [format "%s: %d figures, tolerance %.3f ns, not compared: %s" $corner [dict size $flat] $tolerance $exempt]
if {$failed} {
  puts "MODEL CHECK FAIL $corner: $failed figures missing or beyond tolerance, see $work/model_check_$corner.txt"
  exit 1
}
puts "MODEL CHECK PASS $corner"
