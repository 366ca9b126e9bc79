source /opt/signoff/sdc.tcl

# CORE_CLK
create_clock -name core_clk -period 9.708 [get_ports core_clk]
set_clock_uncertainty -setup 0.292 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

# TEST PINS
# The flow leaves scan_en and test_mode free (flow.sdc sets scan_free) so that shift
# paths get hold repair. Functional sign-off holds both low.
if {![info exists scan_free] || !$scan_free} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DERATE
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DESIGN RULES
set_max_fanout 8 [current_design]

# DRIVE AND LOAD
if {![info exists views] || !$views} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# BOUNDARY BUDGET
# Every slice port is a flop on both sides. Of the period, less setup uncertainty and
# the 0.7 ns skew allowed within core_clk, each side gets half (4.358 ns). The outside
# share plus that skew is 5.058 ns. Hold is left to flat timing across the levels.
set outside [at_mean_arrival core_clk]
source [file join [file dirname [info script]] ../sdc/port_budget.tcl]
set offsets [port_offsets core_clk]
set boundary_inputs [get_ports {core_rst_n t_valid t_type[*] t_data[*] l_credit scan_in[*]}]
set boundary_outputs [get_ports {t_credit t_done l_request l_valid l_data[*] l_last scan_out[*]}]

# TILE STREAM, LABEL STREAM, RESET AND SCAN PORTS
set_input_delay {*}$outside -max [budget $offsets input_max 5.058] $boundary_inputs
set_input_delay {*}$outside -min [budget $offsets input_min 0.0] $boundary_inputs
set_output_delay {*}$outside -max [budget $offsets output_max 5.058] $boundary_outputs
set_output_delay {*}$outside -min [budget $offsets output_min 0.0] $boundary_outputs

# SCAN ENABLE AND TEST MODE IN THE FLOW
# Both are static in functional use and have 24 ns in shift. The flow times them
# with nothing outside only so that shift paths get hold repair.
if {[info exists scan_free] && $scan_free} {
  set_input_delay {*}$outside -max 0.0 [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
}
