# one corner and one mode a session, the partitions' netlists and parasitics under their instances
set out $::env(OUT)
file mkdir $out
foreach lib $::env(LIBS) { read_liberty $lib }
foreach netlist $::env(NETLISTS) { read_verilog $netlist }
link_design hmp_top

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

read_spef $::env(TOP_SPEF)
foreach {instance spef} $::env(PARTITION_SPEFS) {
    read_spef -path $instance $spef
}

# the port budgets count from a register at the mean clock arrival, which the constraints pick
# by the timing they see, so they are read again with the parasitics and these again after them
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TOP_SPEF)
foreach {instance spef} $::env(PARTITION_SPEFS) {
    read_spef -path $instance $spef
}

set name $::env(MODE)_$::env(CORNER)
report_checks -path_delay max -group_path_count 20 -fields {slew cap} -digits 1 > $out/${name}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap} -digits 1 > $out/${name}_hold.rpt
report_checks -path_delay max -group_path_count 2000 -format end -digits 1 > $out/${name}_setup_ends.rpt
report_checks -path_delay min -group_path_count 2000 -format end -digits 1 > $out/${name}_hold_ends.rpt

# worst path in full, setup at the slow corner and hold at the fast one
if {$::env(CORNER) eq "slow"} {
    set check setup
    set delay max
} else {
    set check hold
    set delay min
}
set worst [sta::worst_slack -$delay]
report_checks -path_delay $delay -slack_max [expr {$worst + 0.05}] -sort_by_slack -format full_clock_expanded \
    -fields {fanout cap slew input_pins nets} -digits 1 > $out/${name}_worst_${check}.rpt

# tree across the levels: every register, the partitions' included
report_clock_latency -digits 1 > $out/${name}_latency.rpt
report_clock_skew -digits 1 > $out/${name}_skew.rpt

# mean clock arrival of each level's registers, midway between early and late: the top's tree is
# built to bring the partitions' registers and its own together
set groups {}
foreach pin [all_registers -clock_pins -edge_triggered -clock clk] {
    set inst [$pin instance]
    if {[string match fakeram* [get_property [get_property $inst liberty_cell] name]]} continue
    set path [get_full_name $inst]
    set level [expr {[regexp {^(u_slice\d|u_level)/} $path -> part] ? $part : "top"}]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} { error "no clock arrival at [get_full_name $pin]" }
    dict lappend groups $level [expr {($early + $late) / 2.0}]
}
set file [open $out/${name}_arrivals.rpt w]
puts $file "level       registers   mean    min    max  (ps, clk)"
foreach level [lsort [dict keys $groups]] {
    set values [dict get $groups $level]
    puts $file [format "%-10s %10d %6.1f %6.1f %6.1f" $level [llength $values] \
        [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
close $file

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set tns [sta::total_negative_slack -max]
set summary [format "%s %s setup %.1f ps tns %.1f ps hold %.1f ps" $::env(MODE) $::env(CORNER) $setup $tns $hold]
set file [open $out/${name}.summary w]
puts $file $summary
close $file
puts $summary
if {$setup < 0 || $hold < 0} {
    puts "FLAT FAIL $name"
    exit 1
}
puts "FLAT PASS $name"
