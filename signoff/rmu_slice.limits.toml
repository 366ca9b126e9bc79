# Sarpsborg-RMU segmentation slice: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 30000                  # ceiling: twice the planned 15,000 cells

[limits]
ir_drop_pct = 2.0              # the slice's share of the 3% static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.708              # 103 MHz
uncertainty_ns = [0.05, 0.292] # hold 50 ps, setup 3% of the period

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift 25 MHz
uncertainty_ns = [0.05, 1.2]

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"   # sort banks, two

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"    # union-find banks, two

[[goal]]
figure = "die_area_um2"        # outline at 52% utilization: (cells + SRAMs) / core, fill excluded
max = 1785000                  # 888,600 um2 of cells and SRAMs after routing / 0.52, plus the core ring
