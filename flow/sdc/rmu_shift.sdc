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

# RESETS
# The tester holds both resets inactive from one period before the first shift edge
# until after the last. With test_mode high they reach the flops past the
# synchronizers, so a reset edge in shift would be unsynchronized, and none occurs.
set_case_analysis 1 [get_ports {core_rst_n acc_rst_n}]

# DERATE
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DESIGN RULES
set_max_fanout 8 [current_design]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORTS
# Every port has 16 ns outside in shift, on the clock of the flops behind it.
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

# FIFO CROSSINGS
# The only data between the two trees in shift is scan chain 3, from its last core_clk
# flop through scan_lockup into the first acc_clk flop, and it stays timed. The
# functional crossings below end only on D pins of scan flops, which take SCD while
# scan_en is high, so no shift cycle captures them. Each keeps its func bound of one
# core_clk period and loses its hold check.

# Gray pointer into its synchronizer, core_clk to acc_clk
set crossing_from [get_cells {u_fifo.u_write.write_pointer_gray*}]
set crossing_to [get_pins {u_fifo.u_read.u_write_pointer_sync.meta*/D}]
set_max_delay 9.708 -ignore_clock_latency -from $crossing_from -to $crossing_to ;# func bound, D not captured in shift
set_false_path -hold -from $crossing_from -to $crossing_to ;# D not captured with scan_en high

# Flush hold flag into its synchronizer
set crossing_from [get_cells {u_fifo.u_write.hold*}]
set crossing_to [get_pins {u_fifo.u_read.u_hold_sync.meta*/D}]
set_max_delay 9.708 -ignore_clock_latency -from $crossing_from -to $crossing_to ;# func bound, D not captured in shift
set_false_path -hold -from $crossing_from -to $crossing_to ;# D not captured with scan_en high

# Reset request: core_clk activity flag into its synchronizer
set crossing_from [get_cells {u_fifo.u_write.core_active*}]
set crossing_to [get_pins {u_fifo.u_read.u_core_active_sync.meta*/D}]
set_max_delay 9.708 -ignore_clock_latency -from $crossing_from -to $crossing_to ;# func bound, D not captured in shift
set_false_path -hold -from $crossing_from -to $crossing_to ;# D not captured with scan_en high

# FIFO words into the m_axis register and the header counts
set crossing_from [get_cells {u_fifo.u_memory.gen_word*.word*}]
set crossing_to [get_pins {u_fifo.u_read.m_axis_tdata*/D u_fifo.u_read.m_axis_tlast*/D u_fifo.u_read.head_is_header*/D u_fifo.u_read.carried_dropped*/D u_fifo.u_read.carried_malformed*/D}]
set_max_delay 9.708 -ignore_clock_latency -from $crossing_from -to $crossing_to ;# func bound, D not captured in shift
set_false_path -hold -from $crossing_from -to $crossing_to ;# D not captured with scan_en high

# Gray pointer into its synchronizer, acc_clk to core_clk
set crossing_from [get_cells {u_fifo.u_read.read_pointer_gray*}]
set crossing_to [get_pins {u_fifo.u_write.u_read_pointer_sync.meta*/D}]
set_max_delay 9.708 -ignore_clock_latency -from $crossing_from -to $crossing_to ;# func bound, D not captured in shift
set_false_path -hold -from $crossing_from -to $crossing_to ;# D not captured with scan_en high

# Flushed flag into its synchronizer
set crossing_from [get_cells {u_fifo.u_read.flushed*}]
set crossing_to [get_pins {u_fifo.u_write.u_flushed_sync.meta*/D}]
set_max_delay 9.708 -ignore_clock_latency -from $crossing_from -to $crossing_to ;# func bound, D not captured in shift
set_false_path -hold -from $crossing_from -to $crossing_to ;# D not captured with scan_en high

# Reset request: acc_clk stop request into its synchronizer
set crossing_from [get_cells {u_fifo.u_read.stop_request*}]
set crossing_to [get_pins {u_fifo.u_write.u_stop_sync.meta*/D}]
set_max_delay 9.708 -ignore_clock_latency -from $crossing_from -to $crossing_to ;# func bound, D not captured in shift
set_false_path -hold -from $crossing_from -to $crossing_to ;# D not captured with scan_en high
