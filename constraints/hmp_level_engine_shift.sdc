create_clock -name clk -period 10000 [get_ports clk]

# every chain shifts
set_case_analysis 1 [get_ports scan_en]
# clock gates stay open while the chains shift
set_case_analysis 1 [get_ports test_mode]

source constraints/hmp_level_engine_ports.sdc
