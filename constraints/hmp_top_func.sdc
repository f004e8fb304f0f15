create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan chains are idle in functional mode
set_case_analysis 0 [get_ports scan_en]
# clock gates follow their enables in functional mode
set_case_analysis 0 [get_ports test_mode]

# the chains of clk keep 40% outside in this mode: the partitions take 45% inside, and the
# top's wires to the south slices about 100 ps
set scan_share 0.40
source constraints/hmp_top_ports.sdc
