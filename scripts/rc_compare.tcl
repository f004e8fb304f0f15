source flow/setup.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
assign_net_layers $block

# hold at the fast corner, setup at the slow one
set check [expr {$corner eq "fast" ? "hold" : "setup"}]
set property [expr {$corner eq "fast" ? "slack_min" : "slack_max"}]

# endpoints, the scan inputs among them, and the clock pins of the flops
set endpoints {}
set scan_inputs {}
foreach pin [sta::endpoints] {
    set name [get_full_name $pin]
    lappend endpoints $name $pin
    if {[get_property $pin lib_pin_name] eq "SI" && [string match SDFH* [get_property [$pin instance] ref_name]]} {
        lappend scan_inputs $name
    }
}
set clock_pins {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property $inst ref_name]]} continue
    lappend clock_pins [get_full_name $pin] $pin
}

# slack of every constrained endpoint and the clock arrival of every flop, early and late averaged
proc measure {} {
    set slacks {}
    foreach {name pin} $::endpoints {
        set slack [get_property $pin $::property]
        if {abs($slack) < 1e6} { dict set slacks $name $slack }
    }
    set arrivals {}
    foreach {name pin} $::clock_pins {
        dict set arrivals $name [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    list $slacks $arrivals [sta::worst_slack -[expr {$::check eq "hold" ? "min" : "max"}]]
}

source $::env(RC_SCRIPT)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set measured(platform) [measure]

source $::env(RC_FILE)
estimate_parasitics -placement
set measured(fitted) [measure]

read_spef $::env(SPEF)
set measured(extracted) [measure]

proc percentile {sorted fraction} {
    lindex $sorted [expr {round($fraction * ([llength $sorted] - 1))}]
}

proc spread {estimate extracted names} {
    set differences {}
    foreach name $names {
        if {[dict exists $estimate $name] && [dict exists $extracted $name]} {
            lappend differences [expr {[dict get $estimate $name] - [dict get $extracted $name]}]
        }
    }
    set differences [lsort -real $differences]
    set row [list [llength $differences]]
    foreach fraction {0 0.01 0.05 0.5 0.95 0.99 1} { lappend row [format %+.1f [percentile $differences $fraction]] }
    return $row
}

lassign $measured(extracted) extracted_slacks extracted_arrivals extracted_worst
# endpoints that repair would look at: extracted slack within 50 ps of hold or 100 ps of setup
set near_limit [expr {$check eq "hold" ? 50 : 100}]
set near [lmap name [dict keys $extracted_slacks] {expr {[dict get $extracted_slacks $name] < $near_limit ? $name : [continue]}}]
set lines [list "$level, $check at the $corner corner: estimate minus extraction, ps" \
    [format "%-9s %-10s %7s %7s %7s %7s %7s %7s %7s %7s" estimate group count min 1% 5% 50% 95% 99% max]]
foreach source {platform fitted} {
    lassign $measured($source) slacks arrivals worst
    lappend lines [format "%-9s %-10s %7d %7s %7s %7s %7s %7s %7s %7s" $source endpoints {*}[spread $slacks $extracted_slacks [dict keys $extracted_slacks]]]
    lappend lines [format "%-9s %-10s %7d %7s %7s %7s %7s %7s %7s %7s" $source "scan SI" {*}[spread $slacks $extracted_slacks $scan_inputs]]
    lappend lines [format "%-9s %-10s %7d %7s %7s %7s %7s %7s %7s %7s" $source "near" {*}[spread $slacks $extracted_slacks $near]]
    lappend lines [format "%-9s %-10s %7d %7s %7s %7s %7s %7s %7s %7s" $source "clock" {*}[spread $arrivals $extracted_arrivals [dict keys $extracted_arrivals]]]
}
lappend lines [format "worst %s slack: platform %.1f ps, fitted %.1f ps, extracted %.1f ps" $check \
    [lindex $measured(platform) 2] [lindex $measured(fitted) 2] $extracted_worst]
set file [open $::env(OUT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
