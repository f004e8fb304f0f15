create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# scan chains are idle in functional mode
set_case_analysis 0 [get_ports scan_en]
# clock gates follow their enables in functional mode
set_case_analysis 0 [get_ports test_mode]

source constraints/hmp_top_ports.sdc
