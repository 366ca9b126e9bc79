# The flow's constraints: functional, with scan_en and test_mode free of case analysis.
set scan_free 1

# An exception loses every flop that is replaced after it has been read, and the
# scan swap at the floorplan replaces them all. The crossings are therefore left out
# while plain flops remain, and post_floorplan.tcl reads this file again after the
# swap.
set crossings_deferred [llength [get_cells -quiet -filter "ref_name == sg13g2_dfrbpq_1" *]]
source $::env(FLOW_DIR)/common/port_offsets.tcl
source $::env(FLOW_DIR)/sdc/rmu_func.sdc

# TEST PINS
# Both pins are static in every mode, and sign-off holds them by case analysis. The
# flow times them on core_clk with no share outside, so that their trees are built,
# and bounds their paths into the acc_clk flops like a crossing.
set test_pins [get_ports {scan_en test_mode}]
set_input_delay {*}$core_outside 0.0 $test_pins
set_max_delay 9.708 -ignore_clock_latency -from $test_pins -to [get_clocks acc_clk]
set_false_path -hold -from $test_pins -to [get_clocks acc_clk] ;# static pins

# The slices' scan_en pins are timed against their clock pins, as their view gives
# them. A set_max_delay with -ignore_clock_latency still counted the input delay at
# the register tree's mean arrival (4.3 ns at slow), and missed by 0.62 ns in run r09.
