source flow/setup.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
source $::env(PLAN)

# worst path through each output of the spares that ECO 1 connected
set check [expr {$corner eq "slow" ? "max" : "min"}]
set report [open $::env(REPORT) w]
puts $report [format "%-24s %-6s %10s  %s" spare pin "$check slack" "endpoint"]
set worst {}
foreach gate $eco_gates {
    lassign $gate name inputs outputs
    foreach pin $outputs {
        set path [find_timing_paths -through [get_pins $name/$pin] -path_delay $check -group_path_count 1]
        # the new shadow bit reaches the core only through the crossing, which is not timed
        if {![llength $path]} {
            puts $report [format "%-24s %-6s %10s  %s" $name $pin untimed "no timed path in this mode"]
            continue
        }
        set slack [get_property [lindex $path 0] slack]
        set endpoint [get_full_name [get_property [lindex $path 0] endpoint]]
        puts $report [format "%-24s %-6s %10.1f  %s" $name $pin $slack $endpoint]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
}
puts $report [format "worst %s slack through the ECO's spares at the %s corner: %.1f ps" $check $corner $worst]
close $report
puts [format "ECO paths, %s corner: worst %s slack %.1f ps" $corner $check $worst]
if {$worst < 0} { exit 1 }
