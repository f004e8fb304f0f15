create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

# every chain shifts
set_case_analysis 1 [get_ports scan_en]
# clock gates stay open while the chains shift
set_case_analysis 1 [get_ports test_mode]

set scan_share 0.50
source constraints/hmp_top_ports.sdc
