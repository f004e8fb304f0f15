kind = "block"
kit = "asap7"
# planned size corrected to the first synthesis at MERGE_LANES = 8 (87,044 cells):
# the output shares and pairing entries hold about 33,000 bits in registers
cells = 90000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# outline at 58% starting utilization, with 3% for snapping and pin room
[[goal]]
figure = "die_area_um2"
max = 30500
