# PORT BUDGETS IN FLOW AND SIGN-OFF SESSIONS
# Sourced by the functional SDCs of both levels. A flow session loads the slow and the
# fast corner at once and defines flow_port_offsets (flow/common/port_offsets.tcl), so
# that its port delays count from the registers that sign-off takes, one corner a run.
# Sign-off defines no such procedure, and every port delay is then the figure that
# the SDC writes.
proc port_offsets {clock} {
  if {[llength [info commands ::flow_port_offsets]]} {
    return [::flow_port_offsets $clock]
  }
  return {input_max 0.0 input_min 0.0 output_max 0.0 output_min 0.0}
}

# A port delay of the given kind (input_max, input_min, output_max, output_min).
proc budget {offsets kind delay} {
  return [expr {$delay + [dict get $offsets $kind]}]
}
