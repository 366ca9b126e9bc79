set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set root $::env(FLAT_ROOT)
set here [pwd]
set skew_limit $::env(FLAT_SKEW_LIMIT)
set unannotated_limit $::env(FLAT_UNANNOTATED_LIMIT)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc ns {value} {
  format %.3f $value
}

# Region of a pin or instance name: the slice copy that holds it, or the design itself.
proc region {name} {
  set head [lindex [split $name /] 0]
  if {$head ne $name && $head in $::slices} {
    return $head
  }
  return $::design
}

proc summary {args} {
  puts $::summary [join $args \t]
}

if {[catch {

# INPUTS
# A level is its sign-off output folder: layout/final.v and parasitics/CORNER.spef.
# Without a top folder the slice is timed alone.
set levels {}
if {$::env(FLAT_TOP_OUT) ne ""} {
  lappend levels top $::env(FLAT_TOP_OUT)
}
lappend levels slice $::env(FLAT_SLICE_OUT)
foreach {level folder} $levels {
  foreach file [list $folder/layout/final.v $folder/parasitics/$corner.spef] {
    if {![file isfile $file] || [file size $file] == 0} {
      error "missing $file"
    }
  }
}

# LIBERTY
# Standard cells from the copy that the flow and sign-off read (FLAT_STDCELL_DIR).
# The SRAMs have no view at -40 C, so the fast corner takes their -55 C one.
set corners {
  slow_1p08V_125C {slow slow_1p08V_125C}
  fast_1p32V_m40C {fast fast_1p32V_m55C}
}
if {![dict exists $corners $corner]} {
  error "no Liberty set for corner $corner"
}
lassign [dict get $corners $corner] role memory_corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set libraries [list $::env(FLAT_STDCELL_DIR)/sg13g2_stdcell_$corner.lib]
set memories {}
foreach {level folder} $levels {
  set netlist [open $folder/layout/final.v]
  foreach name [regexp -all -inline {RM_IHPSG13_\w+} [read $netlist]] {
    dict set memories $name 1
  }
  close $netlist
}
foreach memory [dict keys $memories] {
  lappend libraries $kit/sg13g2_sram/lib/${memory}_$memory_corner.lib
}
foreach library $libraries {
  if {![file isfile $library]} {
    error "missing $library"
  }
  read_liberty $library
}

# NETLISTS
# The slice's netlist stands in for its Liberty view, so no rmu_slice view is read.
foreach {level folder} $levels {
  read_verilog $folder/layout/final.v
}
if {[dict exists $levels top]} {
  set design rmu
  set sdc_file $root/flow/sdc/rmu_$mode.sdc
} else {
  set design rmu_slice
  set sdc_file $root/flow/rmu_slice/$mode.sdc
}
if {![file isfile $sdc_file]} {
  error "missing $sdc_file"
}
link_design $design

set slices [lsort [lmap cell [get_cells -quiet -filter "ref_name == rmu_slice" *] { get_full_name $cell }]]
if {$design eq "rmu" && [llength $slices] != $::env(FLAT_SLICE_COPIES)} {
  error "the top holds [llength $slices] rmu_slice copies ([join $slices {, }]), not $::env(FLAT_SLICE_COPIES)"
}

# PARASITICS
# Each slice copy takes the slice's SPEF below its own instance. A SPEF of another
# design would annotate almost nothing and only warn, so its name is checked first.
set parasitics {}
foreach {level folder} $levels {
  set spef $folder/parasitics/$corner.spef
  set header [open $spef]
  set text [read $header 4096]
  close $header
  if {![regexp {\*DESIGN\s+"([^"]*)"} $text -> name]} {
    error "$spef has no *DESIGN line"
  }
  set expected [expr {$level eq "top" ? "rmu" : "rmu_slice"}]
  if {$name ne $expected} {
    error "$spef is of $name, not $expected"
  }
  if {$level eq "top"} {
    lappend parasitics $spef {}
  } elseif {$design eq "rmu"} {
    foreach slice $slices {
      lappend parasitics $spef $slice
    }
  } else {
    lappend parasitics $spef {}
  }
}

proc read_parasitics {} {
  foreach {spef instance} $::parasitics {
    set started [clock seconds]
    if {$instance eq ""} {
      read_spef $spef
    } else {
      read_spef -path $instance $spef
    }
    puts "read $spef [expr {$instance eq "" ? "" : "at $instance "}]in [expr {[clock seconds] - $started}] s"
  }
}
read_parasitics

# CONSTRAINTS
# As in sign-off: the committed SDC of the mode from the project root, clocks
# propagated, on-chip variation, recovery, removal and clock gating checks.
# The SDC asks for the mean clock arrival, after which the timer keeps its reduced
# nets, so the parasitics are read once more behind it for the SDC's loads.
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name $value
  set ::env($name) $value
}
set ::clock_tree_built 1
cd $root
source $sdc_file
cd $here
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1
read_parasitics

set summary [open summary.tsv w]
summary mode $mode
summary corner $corner
summary design $design
summary slices {*}$slices

# ANNOTATION
# Drivers without a load (dummy clock loads, unused inputs) carry no parasitics and
# are not counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+} $text] != 2} {
  error "cannot read report_parasitic_annotation"
}
set unannotated {}
set listed 0
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  incr listed
  set pin [get_pins -quiet $name]
  if {$pin eq "" && [get_ports -quiet $name] ne ""} {
    set pin [sta::get_port_pin_error pin [get_ports $name]]
  }
  if {$pin eq ""} {
    error "report_parasitic_annotation names $name, which is no pin or port"
  }
  set loads 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        incr loads
      }
    }
    $edges finish
  }
  if {$loads} {
    dict lappend unannotated [region $name] $name
  }
}
set missing 0
dict for {where names} $unannotated {
  incr missing [llength $names]
  summary unannotated $where [llength $names] {*}[lrange $names 0 9]
}
summary unannotated_total $missing $listed
if {$missing > $unannotated_limit} {
  fail "$missing loaded drivers without parasitics (limit $unannotated_limit): [join [lrange [concat {*}[dict values $unannotated]] 0 4] {, }]"
}

# SLACK
# Every endpoint once, at its worst path, sorted by where the path starts and ends.
foreach {side check} {max setup min hold} {
  set worst($check) [worst_slack -$side]
  set total($check) [total_negative_slack -$side]
  set ends {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {[dict exists $ends $pin] && [lindex [dict get $ends $pin] 0] <= $slack} {
      continue
    }
    dict set ends $pin [list $slack [get_full_name [get_property $end startpoint]]]
  }
  set count {}
  set least {}
  set failing {}
  set negative {}
  dict for {pin entry} $ends {
    lassign $entry slack start
    set from [region $start]
    set to [region $pin]
    set class [expr {$from eq $to ? $to : "boundary"}]
    dict incr count $class
    dict incr failing $class 0
    if {![dict exists $negative $class]} {
      dict set negative $class 0.0
    }
    if {![dict exists $least $class] || $slack < [dict get $least $class]} {
      dict set least $class $slack
    }
    if {$slack < 0} {
      dict incr failing $class
      dict set negative $class [expr {[dict get $negative $class] + $slack}]
    }
  }
  summary $check wns [ns $worst($check)] tns [ns $total($check)] endpoints [dict size $ends]
  foreach class [concat $design $slices boundary] {
    if {[dict exists $count $class]} {
      summary $check $class wns [ns [dict get $least $class]] tns [ns [dict get $negative $class]] \
        failing [dict get $failing $class] endpoints [dict get $count $class]
    }
  }
  set worst_ends [lsort -real -index 1 [lmap {pin entry} $ends { list $pin {*}$entry }]]
  foreach entry [lrange $worst_ends 0 19] {
    lassign $entry pin slack start
    summary ${check}_path [ns $slack] $start $pin
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $check.rpt
}

# CLOCK ARRIVAL
# Late and early arrival of the rising edge at every edge-triggered register and SRAM
# clock pin of core_clk, top and slices alike. The scan lockup latch works on the
# other phase on purpose and is no part of the tree's skew.
set arrivals {}
set early {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {"core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  set soon [get_property $pin arrival_min_rise]
  if {$late eq "" || $soon eq ""} {
    continue
  }
  set instance [get_full_name [get_cells -of_objects $pin]]
  dict set arrivals $instance $late
  dict set early $instance $soon
}
if {![dict size $arrivals]} {
  error "no register clock pin is reached by core_clk"
}

proc spread {table} {
  set sorted [lsort -real -stride 2 -index 1 $table]
  return [list {*}[lrange $sorted 0 1] {*}[lrange $sorted end-1 end]]
}
lassign [spread $arrivals] first_pin first last_pin last
lassign [spread $early] early_first_pin early_first early_last_pin early_last
set skew [expr {$last - $first}]
set early_skew [expr {$early_last - $early_first}]
summary skew [ns $skew] limit $skew_limit sinks [dict size $arrivals] \
  earliest [ns $first] $first_pin latest [ns $last] $last_pin
summary skew_early [ns $early_skew] earliest [ns $early_first] $early_first_pin latest [ns $early_last] $early_last_pin
foreach class [concat $design $slices] {
  set times [dict values [dict filter $arrivals script {instance time} { expr {[region $instance] eq $class} }]]
  if {![llength $times]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  summary arrival $class sinks [llength $times] earliest [ns [tcl::mathfunc::min {*}$times]] \
    mean [ns $mean] latest [ns [tcl::mathfunc::max {*}$times]]
}
if {max($skew, $early_skew) > $skew_limit} {
  fail "core_clk arrivals spread by [ns [expr {max($skew, $early_skew)}]] ns, above $skew_limit ns\
    (late $first_pin [ns $first], $last_pin [ns $last], early spread [ns $early_skew])"
}

# BOUNDARY PATHS
# Launch and capture arrival on the worst paths through each slice's ports, late for
# setup and early for hold. The capture side less the launch side is the skew that
# the path sees.
if {$design eq "rmu"} {
  foreach {side check table} [list max setup $arrivals min hold $early] {
    set boundary {}
    foreach slice $slices {
      set ports [get_pins $slice/*]
      foreach end [find_timing_paths -path_delay $side -through $ports -group_path_count 10 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        set stop [get_property $end endpoint]
        if {[$start is_top_level_port] || [$stop is_top_level_port]} {
          continue
        }
        set launch [get_full_name [get_cells -of_objects $start]]
        set capture [get_full_name [get_cells -of_objects $stop]]
        if {![dict exists $table $launch] || ![dict exists $table $capture]} {
          continue
        }
        set apart [expr {[dict get $table $capture] - [dict get $table $launch]}]
        lappend boundary [list [get_property $end slack] $apart $launch $capture]
      }
    }
    set boundary [lsort -real -index 0 $boundary]
    foreach entry $boundary {
      lassign $entry slack apart launch capture
      summary ${check}_boundary [ns $slack] skew [ns $apart] [region $launch] $launch [region $capture] $capture
    }
    if {[llength $boundary]} {
      set aparts [lmap entry $boundary { lindex $entry 1 }]
      summary ${check}_boundary_skew min [ns [tcl::mathfunc::min {*}$aparts]] max [ns [tcl::mathfunc::max {*}$aparts]] \
        paths [llength $boundary]
    }
  }
}

# VERDICT
foreach check {setup hold} {
  if {$worst($check) < 0} {
    fail "$check WNS [ns $worst($check)] ns, TNS [ns $total($check)] ns"
  }
}
summary verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
close $summary
puts "FLAT $mode $corner: setup WNS [ns $worst(setup)] TNS [ns $total(setup)], hold WNS [ns $worst(hold)]\
  TNS [ns $total(hold)], core_clk skew [ns $skew] ns (early [ns $early_skew]), unannotated $missing:\
  [expr {[llength $failures] ? "FAIL" : "PASS"}]"

} message]} {
  puts "FLAT $mode $corner: ERROR $message"
  exit 2
}
exit [expr {[llength $failures] ? 1 : 0}]
