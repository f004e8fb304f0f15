source flow/setup.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# hold by the extracted wires, which move the tree's arrivals more than estimates tell
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
write_spef $out/route.spef
read_spef $out/route.spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set before {}
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
assign_by_location $block
detailed_placement

# new cells' nets lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
puts "eco: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, [dict size $touched] nets routed again"
global_route -end_incremental
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1

set drc_count 0
set file [open $out/drc.rpt]
foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
}
close $file
puts "router drc violations: $drc_count"
write_stage eco
