source constraints/hmp_top_func.sdc

# The routed top's repair (flow/top_eco.tcl) takes hold of the chains' inputs against an edge
# 70 ps early, that of the bus and the lanes 30 ps. Flat timing counts the budgets from the mean
# of every level's registers, which at FF arrive up to 70 ps before the top's own, and the top
# alone would repair these paths against its own mean. The bus keeps less, because at SS its hold buffers cost setup
# (depth_in missed by 5.9 ps at 70 ps), and pd_ready keeps its budget, since its path into the
# level engine has no setup to spare.
set chain_inputs {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend chain_inputs [get_ports "scan_in\[$chain\]"]
}
set_input_delay {*}[at_mean_arrival clk] -min -70 $chain_inputs
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports {depth_in[*]}]
set_input_delay {*}[at_mean_arrival clk] -min -30 [get_ports {fe*_valid fe*_data[*] fe*_offset[*] fe*_sof}]

# Outputs of the top's own registers keep 30 ps of hold against the same early edge, because
# flat timing found the bus and the chain ends 10 ps short of their hold at FF.
set own_outputs [get_ports {depth_out[*]}]
for {set chain 0} {$chain < 23} {incr chain} {
    lappend own_outputs [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}[at_mean_arrival clk] -min -30 $own_outputs

# The reset value reaches the pd_valid gate at the south band from the synchronizer in the top's
# region, 190 um away. Flat timing counts the output budget from a mean about 90 ps earlier than
# the top's own registers, and found it 3.9 ps short, so the repair keeps 100 ps more.
set_output_delay {*}[at_mean_arrival clk] -max 600 [get_ports pd_valid]
