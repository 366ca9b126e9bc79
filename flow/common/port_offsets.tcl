# PORT REFERENCES PER CORNER
# The SDCs count every port delay from the clock arrival at one register, the one
# that at_mean_arrival (the sign-off helper that they source) finds nearest the mean
# arrival of the clock's registers. Sign-off loads one corner a run and takes the
# register nearest that corner's mean. A flow session loads the slow and the fast
# corner together, and the helper then takes one register for both, the one whose
# larger distance from the two means is the smallest. On run r12's routed top that
# register was clocked 0.146 ns earlier at slow than sign-off's, so the ECO rounds saw
# the ISP inputs 0.146 ns kinder than sign-off did, and their hold delay cells left
# 9 input paths 0.120 ns short of setup at sign-off.
#
# flow_port_offsets gives, for one clock, what the SDCs add to each kind of port delay
# so that the flow's setup at the slow corner and its hold at the fast corner count
# from the registers that sign-off takes at those corners. Sign-off defines no such
# procedure, and the SDCs then add nothing. The offsets are fixed when the SDC is
# read, so a session reads its parasitics first.
#
# With an input delay, the reference register's late arrival starts a setup path and
# its early arrival a hold path. With an output delay, its early arrival is the
# capture edge of a setup check and its late arrival that of a hold check, and the
# delay is subtracted from it.

namespace eval ::flow_ports {
  variable setup_corner slow
  variable hold_corner fast

  # The clock pin of the register whose largest distance from the mean arrival, over
  # the given corners, is the smallest, ranked as at_mean_arrival ranks them.
  proc nearest {name pins means corners} {
    set ranked {}
    dict for {pin times} $pins {
      set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
      if {![dict exists $rising $name]} continue
      set off 0
      dict for {corner time} [dict get $rising $name] {
        if {$corner ni $corners} continue
        set off [expr {max($off, abs($time - [dict get $means $corner]))}]
      }
      lappend ranked [list $off [sta::get_full_name $pin] $pin]
    }
    if {![llength $ranked]} {
      error "flow_port_offsets: $name reaches no register on a rising edge"
    }
    return [lindex [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] 2]
  }

  # The early (min) or late (max) arrival of the clock's rising edge at a pin, in ns.
  proc arrival {pin name corner side} {
    set times [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
    set key [list $name $corner rise]
    if {![dict exists $times $key]} {
      error "flow_port_offsets: no $side arrival of $name at $corner on [sta::get_full_name $pin]"
    }
    return [sta::time_sta_ui [dict get $times $key]]
  }
}

proc flow_port_offsets {clock} {
  set offsets {input_max 0.0 input_min 0.0 output_max 0.0 output_min 0.0}
  lassign [::clock_arrival::measure $clock] name pins means
  set setup $::flow_ports::setup_corner
  set hold $::flow_ports::hold_corner
  # Before the tree, or with one corner loaded, the helper's reference is sign-off's.
  if {![dict exists $means $setup] || ![dict exists $means $hold]} {
    return $offsets
  }
  set shared [::flow_ports::nearest $name $pins $means [dict keys $means]]
  set at_setup [::flow_ports::nearest $name $pins $means [list $setup]]
  set at_hold [::flow_ports::nearest $name $pins $means [list $hold]]
  dict set offsets input_max [expr {[::flow_ports::arrival $at_setup $name $setup max]
    - [::flow_ports::arrival $shared $name $setup max]}]
  dict set offsets input_min [expr {[::flow_ports::arrival $at_hold $name $hold min]
    - [::flow_ports::arrival $shared $name $hold min]}]
  dict set offsets output_max [expr {[::flow_ports::arrival $shared $name $setup min]
    - [::flow_ports::arrival $at_setup $name $setup min]}]
  dict set offsets output_min [expr {[::flow_ports::arrival $shared $name $hold max]
    - [::flow_ports::arrival $at_hold $name $hold max]}]
  puts "flow_port_offsets $name: reference [sta::get_full_name $shared], sign-off's\
    [sta::get_full_name $at_setup] at $setup and [sta::get_full_name $at_hold] at $hold;\
    [join [dict map {key value} $offsets {format %.4f $value}] { }]"
  return $offsets
}
