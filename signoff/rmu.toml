include = "signoff/rmu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/rmu/out/synth.v"
odb = "build/rmu/out/final.odb"
gds = "build/rmu/out/final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/rmu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/rmu_shift.sdc"]

[[macro]]
name = "rmu_slice"
lef = "build/rmu_slice/out/rmu_slice.lef"
gds = "build/rmu_slice/out/final.gds"
lib = { slow = "build/rmu_slice/out/rmu_slice_slow.lib", typical = "build/rmu_slice/out/rmu_slice_typ.lib", fast = "build/rmu_slice/out/rmu_slice_fast.lib" }

# SCAN PORTS IN FUNC
# The chains shift only in shift mode. In func the scan ports keep the budget of the
# core_clk stream, because their flops sit beside the stream's own registers.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch between the core_clk and acc_clk flops of scan chain 3"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and their ports are stitched by the flow after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "acc_rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through a two-flop synchronizer in each domain"
