source /opt/signoff/sdc.tcl

# CORE_CLK
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 1.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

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
# Every port has 16 ns outside in shift.
set outside [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n t_valid t_type[*] t_data[*] l_credit scan_in[*]}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 16.0 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 16.0 $outputs
set_output_delay {*}$outside -min 0.0 $outputs
