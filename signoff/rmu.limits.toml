# Sarpsborg-RMU top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 22000                  # ceiling: twice the planned 11,000 cells of the top's own logic

[limits]
ir_drop_pct = 1.0              # the top grid's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2" # grid on TopMetal1 and TopMetal2

[timing]
max_delay_ns = 9.708           # crossings and asynchronous inputs: one core_clk period

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.708              # 103 MHz
uncertainty_ns = [0.05, 0.292] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "acc_clk"
modes = ["func"]
period_ns = 12.048             # 83 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.362]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift 25 MHz
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "s_axis_*"              # ISP interface, core_clk
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "m_axis_*"              # vision accelerator interface, acc_clk
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # every port in scan shift
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # drive and load of the remaining ports in every mode
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_tile_cycles"   # workload run: core_clk cycles per tile and slice
max = 8500

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"   # tile buffers, two

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"   # inside each slice

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"    # inside each slice

[[goal]]
figure = "die_area_um2"        # 3.5:1 outline around four slices at 52% utilization in one row
max = 10900000                 # slice channels of 30 um or less, 50 um at each end of the row, 553 um of strips
