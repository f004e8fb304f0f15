source constraints/hmp_environment.sdc

# requests to the top queues
port_budget output clk 0.60 [get_ports {lreq*_valid lreq*_bank[*] lreq*_op[*] lreq*_addr[*] lreq*_tag[*] lreq*_data[*]}]
port_budget input clk 0.25 [get_ports {lreq*_ready}]

# returns from the top return registers
port_budget input clk 0.35 [get_ports {lret*_valid lret*_xbar lret*_bank lret*_op[*] lret*_addr[*] lret*_tag[*] lret*_data[*]}]
port_budget output clk 0.60 [get_ports {lhold[*]}]

# peak detector, straight to the top ports
port_budget output clk 0.60 [get_ports {pd_data[*] pd_level[*] pd_x[*] pd_y[*] pd_last pd_eof}]
port_budget output clk 0.60 [get_ports pd_valid]
port_budget input clk 0.60 [get_ports pd_ready]

# reset from the distribution register
port_budget input clk 0.35 [get_ports rst_n]

# scan
port_budget input clk 0.55 [get_ports {scan_in[*]}]
port_budget output clk 0.55 [get_ports {scan_out[*]}]
