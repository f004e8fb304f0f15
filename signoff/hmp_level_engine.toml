include = "signoff/hmp_level_engine.limits.toml"
patience = 8
design = "designs/hmp_level_engine.json"

[files]
synth = "build/hmp_level_engine/synth/hmp_level_engine.v"
def = "build/hmp_level_engine/final/hmp_level_engine.def"
gds = "build/hmp_level_engine/gds/hmp_level_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/hmp_level_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmp_level_engine_shift.sdc"]

# the SRAMs stand in the slices; the bench of the whole top needs their model
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# partition port budgets, derived in doc/constraints.rst
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lreq*_ready"
input_pct = [0, 25]

[[timing.port]]
name = "lreq*"
output_pct = [0, 60]

[[timing.port]]
name = "lret*"
input_pct = [0, 35]

[[timing.port]]
name = "lhold*"
output_pct = [0, 60]

[[timing.port]]
name = "pd_ready"
input_pct = [0, 60]

[[timing.port]]
name = "pd_valid"
output_pct = [0, 60]

[[timing.port]]
name = "pd_*"
output_pct = [0, 60]

[[timing.port]]
name = "rst_n"
input_pct = [0, 35]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 55]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 55]

# the top's bench, with the engine in place
[[extra_bench]]
top = "hmp_tb"
files = ["rtl/hmp_pkg.sv", "rtl/hmp_align.sv", "rtl/hmp_bank.sv", "rtl/hmp_config.sv", "rtl/hmp_depth_stage.sv", "rtl/hmp_ingress.sv", "rtl/hmp_local_queue.sv", "rtl/hmp_pair_adder.sv", "rtl/hmp_request_xbar.sv", "rtl/hmp_reset.sv", "rtl/hmp_return_regs.sv", "rtl/hmp_ring.sv", "rtl/hmp_slice.sv", "rtl/hmp_sram_256x64.sv", "rtl/hmp_sync.sv", "rtl/hmp_top.sv", "tb/hmp_tb.sv"]
plusargs = ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=stalls", "+test=staggered", "+test=idle", "+test=boundary", "+test=saturate", "+test=random +seed=3", "+test=random +seed=4", "+test=leader", "+test=r2"]

[[allow]]
what = "unread_input"
names = ["lret0_addr[7]", "lret1_addr[7]", "lret2_addr[7]", "lret3_addr[7]"]
reason = "a local return's word address is 4p + k/2, below 128, and crossbar returns are told apart by their tag, so bit 7 carries nothing the engine needs"
