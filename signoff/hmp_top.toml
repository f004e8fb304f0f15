include = "signoff/hmp_top.limits.toml"
design = "designs/hmp_top.json"
patience = 3

[files]
synth = "build/hmp_top/synth/hmp_top.v"
def = "build/hmp_top/final/hmp_top.def"
gds = "build/hmp_top/gds/hmp_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/hmp_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmp_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "hmp_slice"
lef = "build/abstract/hmp_slice/hmp_slice.lef"
gds = "build/hmp_slice/gds/hmp_slice.gds"
lib = { slow = "build/abstract/hmp_slice/hmp_slice_slow.lib", typical = "build/abstract/hmp_slice/hmp_slice_typical.lib", fast = "build/abstract/hmp_slice/hmp_slice_fast.lib" }

[[macro]]
name = "hmp_level_engine"
lef = "build/abstract/hmp_level_engine/hmp_level_engine.lef"
gds = "build/hmp_level_engine/gds/hmp_level_engine.gds"
lib = { slow = "build/abstract/hmp_level_engine/hmp_level_engine_slow.lib", typical = "build/abstract/hmp_level_engine/hmp_level_engine_typical.lib", fast = "build/abstract/hmp_level_engine/hmp_level_engine_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "resets are asserted asynchronously and released through hmp_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_config.ack"]
reason = "four-phase update request and acknowledge between clk and ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow*", "u_config.status_frames*", "u_config.status_sof_err*"]
reason = "shadow and captured status are held stable by the handshake while the other side copies them"

# budgets of the modes that the specification leaves open; the chains keep 40% outside in func,
# since the partitions take 45% inside and the top's wires to the south slices about 100 ps
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "fe*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "pd_*"
modes = ["shift"]
input_pct = [0, 50]
output_pct = [0, 50]

[[timing.port]]
name = "depth_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

# resets of each domain alone and together, ring updates and status reads, a request left
# high at power-up, and a held pd_eof beat against rst_n at the capture
[[extra_bench]]
top = "hmp_reset_tb"
files = ["tests/hmp_reset_tb.sv"]
plusargs = ["+test=core +seed=1", "+test=ring +seed=2", "+test=both +seed=3", "+test=updates +seed=4", "+test=writes +seed=5", "+test=status_short +seed=6", "+test=clear_ring +seed=7", "+test=eof_reset +seed=8", "+test=powerup +seed=9"]

# the bench's design monitors: the quiet window's premise, port 1's wait, the merge requests,
# the R2 read pairs and the frame starts' lead, checked in every run of the main bench
[[extra_bench]]
top = "hmp_tb"
files = ["tb/hmp_tb.sv", "tests/hmp_tb_monitors.sv", "tests/hmp_tb_frame_monitor.sv"]
plusargs = ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=stalls", "+test=staggered", "+test=idle", "+test=boundary", "+test=saturate", "+test=random +seed=3", "+test=random +seed=4", "+test=leader", "+test=r2", "+test=sof_clear", "+test=sof_hold", "+test=sof_capture", "+test=ahead", "+test=ahead +ahead_lane=1"]
