source flow/setup.tcl
read_db $::env(INPUT)
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers

# every endpoint timed
with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints }
if {[string trim $unconstrained] ne ""} {
    puts $unconstrained
    stage_fail "unconstrained endpoints"
}

assign_net_layers [ord::get_db_block]

# placement
global_placement -timing_driven -density $place_density

# spare clusters, fixed before legalization
source flow/spares.tcl
insert_spares [ord::get_db_block]
global_connect
estimate_parasitics -placement

# slew, load and fanout, also on scan_en and test_mode under case analysis
repair_design -case_ports
assign_by_location [ord::get_db_block]
detailed_placement
improve_placement
estimate_parasitics -placement

# the top's long wires between fences need setup repair as well
if {[info exists repair_setup] && $repair_setup} {
    repair_timing -setup -skip_pin_swap
    assign_by_location [ord::get_db_block]
    detailed_placement
    estimate_parasitics -placement
}

# legality
with_output_to_variable placement { check_placement -verbose }
if {[regexp -nocase {violat|error|fail} $placement]} {
    puts $placement
    stage_fail "placement is not legal"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { stage_fail "macro [$inst getName] is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        stage_fail "macro [$inst getName] leaves the core"
    }
}

# scan enable tree
set scan_enable_loads 0
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[$iterm isInputSignal]} { incr scan_enable_loads }
}
puts "scan_en drives $scan_enable_loads pins directly"

# slow corner with derates and uncertainty from the sdc
report_checks -path_delay max -group_path_count 20 -fields {fanout slew cap} -digits 1 > $out/setup.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $out/setup_ends.rpt
report_failing_paths -format tsv -max_count 200 -file $out/failing_paths.tsv
puts [format "slow corner: worst slack %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_design_area
report_cell_usage > $out/cells.rpt

write_stage place
write_verilog $out/$level.v

# copy for equivalence: the chain outputs leave
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $out/$level.eq.v
