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

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.u_read.flushed", "u_fifo.u_read.read_pointer_gray", "u_fifo.u_read.stop_request", "u_fifo.u_write.hold", "u_fifo.u_write.write_pointer_gray"]
reason = "Gray-coded FIFO pointers and the single-bit flush, stop and hold levels of the one-sided reset handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_fifo.u_write.core_active"]
reason = "core_clk activity flag, cleared asynchronously with the core_clk reset and set on the first clock after it; the acc_clk side reads it only through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.u_memory.gen_word[*].word"]
reason = "FIFO words are read only between the read pointer and the synchronized write pointer, so every word is written at least two acc_clk cycles before it is selected"
