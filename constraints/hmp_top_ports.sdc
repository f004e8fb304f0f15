source constraints/hmp_environment.sdc

# front-end lanes
port_budget input clk 0.40 [get_ports {fe*_valid fe*_data[*] fe*_offset[*] fe*_sof}]
port_budget output clk 0.40 [get_ports {fe*_ready}]

# peak detector
port_budget output clk 0.50 [get_ports {pd_valid pd_data[*] pd_level[*] pd_x[*] pd_y[*] pd_last pd_eof}]
port_budget input clk 0.50 [get_ports pd_ready]

# passing depth bus
port_budget input clk 0.45 [get_ports {depth_in[*]}]
port_budget output clk 0.45 [get_ports {depth_out[*]}]

# configuration ring
port_budget input ring_clk 0.50 [get_ports {cfg_in cfg_shift cfg_update}]
port_budget output ring_clk 0.50 [get_ports cfg_out]

# scan: chain 23 holds the ring registers and shifts on ring_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
port_budget input clk $scan_share [get_ports $core_scan_in]
port_budget output clk $scan_share [get_ports $core_scan_out]
port_budget input ring_clk 0.50 [get_ports {scan_in[23]}]
port_budget output ring_clk 0.50 [get_ports {scan_out[23]}]

# resets, asserted at any time and released through the synchronizers
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# the reset inputs are asynchronous: the bound keeps their wires short, and their release is synchronized
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# no hold relation exists for an asynchronous reset input
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring and core clocks are asynchronous: the request, acknowledge, shadow and status crossings are bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring and core clocks are asynchronous, so the crossings have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# the same bound from the ring to the core
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# the same for hold from the ring to the core
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
