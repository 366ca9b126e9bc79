source /opt/signoff/sdc.tcl

# CLOCKS
# The tester drives both clocks in phase during shift, so they are timed together.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

create_clock -name acc_clk -period 40.0 [get_ports acc_clk]
set_clock_uncertainty -setup 1.2 [get_clocks acc_clk]
set_clock_uncertainty -hold 0.050 [get_clocks acc_clk]

# TEST PINS
# Scan shift: scan_en and test_mode are high throughout.
set_case_analysis 1 [get_ports {scan_en test_mode}]

# DERATE
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DESIGN RULES
set_max_fanout 8 [current_design]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS
# Every port has 16 ns outside in shift, on the clock of the flops behind it. With
# test_mode high the resets reach the flops directly and are driven by the tester.
set core_outside [at_mean_arrival core_clk]
set acc_outside [at_mean_arrival acc_clk]
set core_inputs [get_ports {core_rst_n s_axis_tdata[*] s_axis_tvalid s_axis_tlast scan_in[*]}]
set core_outputs [concat [get_ports s_axis_tready] [lmap port [get_ports {scan_out[*]}] {expr {[get_name $port] eq "scan_out\[3\]" ? [continue] : $port}}]]
set acc_inputs [get_ports {acc_rst_n m_axis_tready}]
set acc_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast scan_out[3]}]

set_input_delay {*}$core_outside -max 16.0 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 16.0 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

set_input_delay {*}$acc_outside -max 16.0 $acc_inputs
set_input_delay {*}$acc_outside -min 0.0 $acc_inputs
set_output_delay {*}$acc_outside -max 16.0 $acc_outputs
set_output_delay {*}$acc_outside -min 0.0 $acc_outputs
