include = "signoff/rmu_slice.limits.toml"
design = "designs/rmu_slice.json"
patience = 3

[files]
synth = "build/rmu_slice/out/synth.v"
odb = "build/rmu_slice/out/final.odb"
gds = "build/rmu_slice/out/final.gds"

[[mode]]
name = "func"
sdc = ["flow/rmu_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/rmu_slice/shift.sdc"]

# PORT BUDGETS
# Every slice port is a flop on both sides. The period less setup uncertainty and
# the 0.7 ns of skew within core_clk is split evenly, 4.358 ns to each level, and
# the outside part is the top's share plus that skew.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 5.058]
output_ns = [0.0, 5.058]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their ports are stitched by the flow after placement"

# The bench runs the slice inside the whole top, whose tile buffers need their model.
[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["l_data[25]", "l_data[26]", "l_data[27]", "l_data[28]", "l_data[29]", "l_data[30]", "l_data[31]"]
reason = "labels are pixel indices 0 to 511 zero-extended to 16 bits and the header beat carries the tile ID in bits 15:0, so bits 31:25 of every label beat are zero"

[[allow]]
what = "unread_input"
names = ["t_data[28]", "t_data[29]", "t_data[30]", "t_data[31]"]
reason = "tile-stream beats carry data in bits 27:0 only (header A bits 25:0, edge beats bits 27:0)"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset arrives synchronized from the top, which holds the only reset bypass, so the slice has nothing for test_mode to select"
