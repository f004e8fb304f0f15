include = "signoff/hmp_slice.limits.toml"
design = "designs/hmp_slice.json"

[files]
synth = "build/hmp_slice/synth/hmp_slice.v"
def = "build/hmp_slice/final/hmp_slice.def"
gds = "build/hmp_slice/gds/hmp_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/hmp_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hmp_slice_shift.sdc"]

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
name = "fe_*"
input_pct = [0, 50]
output_pct = [0, 55]

[[timing.port]]
name = "sreq_*"
input_pct = [0, 50]

[[timing.port]]
name = "sret_*"
output_pct = [0, 60]

[[timing.port]]
name = "rst_n"
input_pct = [0, 35]

[[timing.port]]
name = "hold"
input_pct = [0, 35]

[[timing.port]]
name = "ctl_*"
input_pct = [0, 35]

[[timing.port]]
name = "stat_*"
output_pct = [0, 60]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 55]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 55]

# the top's bench, with the four slices in place
[[extra_bench]]
top = "hmp_tb"
files = ["rtl/hmp_pkg.sv", "rtl/hmp_coarse_merge.sv", "rtl/hmp_config.sv", "rtl/hmp_depth_stage.sv", "rtl/hmp_fine_merge.sv", "rtl/hmp_formatter.sv", "rtl/hmp_level_engine.sv", "rtl/hmp_level_sequencer.sv", "rtl/hmp_request_picker.sv", "rtl/hmp_request_xbar.sv", "rtl/hmp_reset.sv", "rtl/hmp_return_regs.sv", "rtl/hmp_ring.sv", "rtl/hmp_share.sv", "rtl/hmp_sync.sv", "rtl/hmp_top.sv", "tb/hmp_tb.sv"]
plusargs = ["+test=workload", "+test=backpressure +seed=1", "+test=backpressure +seed=2", "+test=stalls +part=0", "+test=stalls +part=1", "+test=staggered", "+test=idle", "+test=boundary", "+test=saturate", "+test=random +seed=3", "+test=random +seed=4", "+test=leader"]
