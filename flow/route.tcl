source flow/setup.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }
source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
assign_net_layers [ord::get_db_block]
set block [ord::get_db_block]

# global route, then repair on its wires
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $out/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$repair_at_global_route} {
    global_route -start_incremental
    repair_stage $block
    global_route -end_incremental -congestion_report_file $out/congestion_repaired.rpt
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

with_output_to_variable placement { check_placement -verbose }
if {[regexp -nocase {violat|error|fail} $placement]} {
    puts $placement
    stage_fail "placement is not legal"
}
write_guides $out/route.guide
write_db $out/groute.odb

# detailed route
# the highest layer of signals or clocks
set top_layer [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
if {[[[[ord::get_db] getTech] findLayer $clock_top] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]} {
    set top_layer $clock_top
}
detailed_route -output_drc $out/drc.rpt -output_maze $out/maze.log \
    -bottom_routing_layer M2 -top_routing_layer $top_layer -save_guide_updates -verbose 1

# the kit has no antenna rules or diode cells, so the check must simply find nothing
set antenna_faults [check_antennas -report_file $out/antenna.rpt]
puts "antenna faults after routing: $antenna_faults"
if {$antenna_faults} { stage_fail "$antenna_faults nets break the antenna rules" }

set drc_count 0
set file [open $out/drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
}
close $file
puts "router drc violations: $drc_count"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_stage route
write_verilog $out/$level.v
