source /opt/signoff/sdc.tcl

# CLOCKS
create_clock -name core_clk -period 9.708 [get_ports core_clk]
set_clock_uncertainty -setup 0.292 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

create_clock -name acc_clk -period 12.048 [get_ports acc_clk]
set_clock_uncertainty -setup 0.362 [get_clocks acc_clk]
set_clock_uncertainty -hold 0.050 [get_clocks acc_clk]

# TEST PINS
# Functional sign-off holds scan_en and test_mode low. The flow leaves both free
# (flow.sdc sets scan_free), so that shift paths get hold repair.
if {![info exists scan_free] || !$scan_free} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DERATE
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# DESIGN RULES
set_max_fanout 8 [current_design]

# DRIVE AND LOAD
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Each port delay below counts from the register nearest the clock's mean arrival;
# port_budget.tcl adds the flow's corrections in a flow session and nothing in sign-off.
source [file join [file dirname [info script]] port_budget.tcl]

# ISP STREAM (CORE_CLK)
set core_outside [at_mean_arrival core_clk]
set core_offsets [port_offsets core_clk]
set isp_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core_outside -max [budget $core_offsets input_max 3.9] $isp_inputs
set_input_delay {*}$core_outside -min [budget $core_offsets input_min 0.0] $isp_inputs
set_output_delay {*}$core_outside -max [budget $core_offsets output_max 3.9] [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min [budget $core_offsets output_min 0.0] [get_ports s_axis_tready]

# ACCELERATOR STREAM (ACC_CLK)
set acc_outside [at_mean_arrival acc_clk]
set acc_offsets [port_offsets acc_clk]
set accelerator_outputs [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]
set_input_delay {*}$acc_outside -max [budget $acc_offsets input_max 5.4] [get_ports m_axis_tready]
set_input_delay {*}$acc_outside -min [budget $acc_offsets input_min 0.0] [get_ports m_axis_tready]
set_output_delay {*}$acc_outside -max [budget $acc_offsets output_max 5.4] $accelerator_outputs
set_output_delay {*}$acc_outside -min [budget $acc_offsets output_min 0.0] $accelerator_outputs

# SCAN PORTS
# Chains run only in shift. In func the ports keep the figure of their clock's
# stream: chain 3 ends in the acc_clk flops, every other chain in core_clk flops.
set scan_inputs [get_ports {scan_in[*]}]
set core_scan_outputs [lmap port [get_ports {scan_out[*]}] {expr {[get_name $port] eq "scan_out\[3\]" ? [continue] : $port}}]
set_input_delay {*}$core_outside -max [budget $core_offsets input_max 3.9] $scan_inputs
set_input_delay {*}$core_outside -min [budget $core_offsets input_min 0.0] $scan_inputs
set_output_delay {*}$core_outside -max [budget $core_offsets output_max 3.9] $core_scan_outputs
set_output_delay {*}$core_outside -min [budget $core_offsets output_min 0.0] $core_scan_outputs
set_output_delay {*}$acc_outside -max [budget $acc_offsets output_max 5.4] [get_ports {scan_out[3]}]
set_output_delay {*}$acc_outside -min [budget $acc_offsets output_min 0.0] [get_ports {scan_out[3]}]

# RESETS
# Both resets assert asynchronously and release through two-flop synchronizers.
# The bound of one core_clk period keeps assertion within a cycle of every flop.
set_max_delay 9.708 -ignore_clock_latency -from [get_ports {core_rst_n acc_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n acc_rst_n}] ;# asynchronous assertion has no hold relation

# The flow reads the crossings only after its scan swap, which replaces the flops
# that they name (see flow.sdc).
if {![info exists crossings_deferred] || !$crossings_deferred} {

  # OUTPUT FIFO, CORE_CLK TO ACC_CLK
  # Each crossing is bounded by one core_clk period, so a synchronized value is never
  # older than the two synchronizer cycles plus one. Gray pointer into its synchronizer.
  set_max_delay 9.708 -ignore_clock_latency -from [get_cells {u_fifo.u_write.write_pointer_gray*}] -to [get_cells {u_fifo.u_read.u_write_pointer_sync.meta*}]
  set_false_path -hold -from [get_cells {u_fifo.u_write.write_pointer_gray*}] -to [get_cells {u_fifo.u_read.u_write_pointer_sync.meta*}] ;# asynchronous clocks

  # Flush handshake: hold flag into its synchronizer.
  set_max_delay 9.708 -ignore_clock_latency -from [get_cells {u_fifo.u_write.hold*}] -to [get_cells {u_fifo.u_read.u_hold_sync.meta*}]
  set_false_path -hold -from [get_cells {u_fifo.u_write.hold*}] -to [get_cells {u_fifo.u_read.u_hold_sync.meta*}] ;# asynchronous clocks

  # Reset request: core_clk activity flag into its acc_clk synchronizer.
  set_max_delay 9.708 -ignore_clock_latency -from [get_cells {u_fifo.u_write.core_active*}] -to [get_cells {u_fifo.u_read.u_core_active_sync.meta*}]
  set_false_path -hold -from [get_cells {u_fifo.u_write.core_active*}] -to [get_cells {u_fifo.u_read.u_core_active_sync.meta*}] ;# asynchronous clocks

  # FIFO words into the m_axis register and the header counters. A word is read only
  # after its pointer has passed the synchronizer, so it has been stable for two acc_clk
  # cycles, more than this bound.
  set fifo_words [get_cells {u_fifo.u_memory.gen_word*.word*}]
  set fifo_readers [get_cells {u_fifo.u_read.m_axis_tdata* u_fifo.u_read.m_axis_tlast* u_fifo.u_read.head_is_header* u_fifo.u_read.carried_dropped* u_fifo.u_read.carried_malformed*}]
  set_max_delay 9.708 -ignore_clock_latency -from $fifo_words -to $fifo_readers
  set_false_path -hold -from $fifo_words -to $fifo_readers ;# asynchronous clocks

  # OUTPUT FIFO, ACC_CLK TO CORE_CLK
  # Gray pointer into its synchronizer.
  set_max_delay 9.708 -ignore_clock_latency -from [get_cells {u_fifo.u_read.read_pointer_gray*}] -to [get_cells {u_fifo.u_write.u_read_pointer_sync.meta*}]
  set_false_path -hold -from [get_cells {u_fifo.u_read.read_pointer_gray*}] -to [get_cells {u_fifo.u_write.u_read_pointer_sync.meta*}] ;# asynchronous clocks

  # Flush handshake: flushed flag (state_flushed in the RTL) into its synchronizer.
  set_max_delay 9.708 -ignore_clock_latency -from [get_cells {u_fifo.u_read.flushed*}] -to [get_cells {u_fifo.u_write.u_flushed_sync.meta*}]
  set_false_path -hold -from [get_cells {u_fifo.u_read.flushed*}] -to [get_cells {u_fifo.u_write.u_flushed_sync.meta*}] ;# asynchronous clocks

  # Reset request: acc_clk stop request (state_wait in the RTL) into its core_clk synchronizer.
  set_max_delay 9.708 -ignore_clock_latency -from [get_cells {u_fifo.u_read.stop_request*}] -to [get_cells {u_fifo.u_write.u_stop_sync.meta*}]
  set_false_path -hold -from [get_cells {u_fifo.u_read.stop_request*}] -to [get_cells {u_fifo.u_write.u_stop_sync.meta*}] ;# asynchronous clocks

  # SCAN LOCKUP
  # The flow stitches the acc_clk flops behind a lockup latch at the tail of chain 3.
  # In func the latch's path into the first acc_clk flop carries no data, and it is
  # bounded like the crossings above.
  if {[llength [get_cells -quiet scan_lockup]]} {
    set_max_delay 9.708 -ignore_clock_latency -from [get_cells scan_lockup] -to [get_clocks acc_clk]
    set_false_path -hold -from [get_cells scan_lockup] -to [get_clocks acc_clk] ;# asynchronous clocks
  }
}
