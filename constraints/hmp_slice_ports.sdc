source constraints/hmp_environment.sdc

# the macros have a typical view only, so they get twice the derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# lane, straight from the top ports
port_budget input clk 0.50 [get_ports {fe_valid fe_data[*] fe_offset[*] fe_sof}]
port_budget output clk 0.55 [get_ports fe_ready]

# bank requests from the grant mux, returns to the return register
port_budget input clk 0.50 [get_ports {sreq_valid sreq_bank sreq_op[*] sreq_addr[*] sreq_tag[*] sreq_data[*]}]
port_budget output clk 0.60 [get_ports {sret_valid sret_xbar sret_bank sret_op[*] sret_addr[*] sret_tag[*] sret_data[*]}]

# control and status registers of the top
port_budget input clk 0.35 [get_ports {rst_n hold ctl_rows[*]}]
port_budget output clk 0.60 [get_ports {stat_frame stat_sof_err}]

# scan
port_budget input clk 0.55 [get_ports {scan_in[*]}]
port_budget output clk 0.55 [get_ports {scan_out[*]}]
