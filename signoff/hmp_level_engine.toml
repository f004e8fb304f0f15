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
output_pct = [0, 55]

[[timing.port]]
name = "rst_n"
input_pct = [0, 35]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 55]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 55]

# the engine alone, with stress, late quarters and resets in mid-traffic
[[extra_bench]]
top = "hmp_level_engine_tb"
files = ["tests/hmp_level_engine_tb.sv"]
plusargs = ["+frames=2", "+late=0 +late_cycles=300 +resets=4", "+ready=60 +stall=10 +seed=2", "+saturate=1 +ready=85 +seed=3 +late=3 +late_cycles=2100", "+port_ready=70 +seed=5", "+port_ready=90 +seed=3", "+port_ready=50 +seed=7"]

[[allow]]
what = "unread_input"
names = ["lret0_addr[7]", "lret1_addr[7]", "lret2_addr[7]", "lret3_addr[7]"]
reason = "a local return's word address is 4p + k/2, below 128, and crossbar returns are told apart by their tag, so bit 7 carries nothing the engine needs"
