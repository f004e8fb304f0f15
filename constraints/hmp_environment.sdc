source /opt/signoff/sdc.tcl

set setup_uncertainty 30
set hold_uncertainty 8
foreach clock [all_clocks] {
    set_clock_uncertainty -setup $setup_uncertainty $clock
    set_clock_uncertainty -hold $hold_uncertainty $clock
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# budgets are shares of a clock period, from its mean arrival at the registers
proc port_budget {direction clock share ports} {
    set period [get_property [get_clocks $clock] period]
    set outside [at_mean_arrival $clock]
    set_${direction}_delay {*}$outside -max [expr {$share * $period}] $ports
    set_${direction}_delay {*}$outside -min 0 $ports
}
