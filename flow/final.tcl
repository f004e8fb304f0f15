source flow/setup.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }
set_propagated_clock [all_clocks]

# fill
filler_placement $::env(FILL_CELLS)
global_connect
with_output_to_variable placement { check_placement -verbose }
if {[regexp -nocase {violat|error|fail} $placement]} {
    puts $placement
    stage_fail "placement is not legal after fill"
}


# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
write_spef $out/$level.spef
read_spef $out/$level.spef

foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $out/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 20 -fields {slew cap} -digits 1 > $out/hold_$corner.rpt
    report_check_types -scenes $corner -max_slew -max_capacitance -violators > $out/electrical_$corner.rpt
    puts [format "%s: setup %.1f ps, tns %.1f ps, hold %.1f ps" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min]]
}
report_clock_skew -digits 1 > $out/skew.rpt
report_clock_latency -digits 1 > $out/latency.rpt
report_design_area
report_cell_usage > $out/cells.rpt

write_db $out/final.odb
write_def $out/$level.def
write_verilog $out/$level.v
