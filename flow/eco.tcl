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
# the highest layer of signals or clocks
set top_layer [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
if {[[[[ord::get_db] getTech] findLayer $clock_top] getRoutingLevel] > [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]} {
    set top_layer $clock_top
}
define_process_corner -ext_model_index 0 X

# registers that the tree left far from their leaf buffer, across a column of srams, get a
# buffer of their own beside them on the leaf net, and the nets are routed again
proc route_again {block nets top_layer out} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer -verbose 1
}
set reach [expr {$eco_leaf_distance * [$block getDbUnitsPerMicron]}]
set far_groups {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] dx dy
    set far {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        lassign [$inst getLocation] px py
        if {abs($px - $dx) + abs($py - $dy) > $reach} { lappend far $iterm }
    }
    if {[llength $far]} { lappend far_groups $net $far }
}
if {[llength $far_groups]} {
    global_route -start_incremental
    set nets {}
    set master [[ord::get_db] findMaster $port_clock_buffer]
    set index 0
    foreach {net far} $far_groups {
        set x 0
        set y 0
        foreach iterm $far {
            lassign [[$iterm getInst] getLocation] px py
            incr x $px
            incr y $py
        }
        set buffer [odb::dbInst_create $block $master far_clock_buffer_$index]
        set branch [odb::dbNet_create $block far_clock_net_$index]
        $branch setSigType CLOCK
        $buffer setLocation [expr {$x / [llength $far]}] [expr {$y / [llength $far]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $branch
        }
        dict set nets [$net getName] $net
        dict set nets [$branch getName] $branch
        incr index
    }
    global_connect
    detailed_placement
    puts "eco: $index far register groups get a buffer of their own"
    route_again $block $nets $top_layer $out
}

# Repair after the tree can take a port buffer away, and lret2_addr[3] of the level engine then
# fed an AO32 straight from its pin. Inputs that reach logic get a buffer beside the pin for
# those loads, and both nets are routed again.
set mends {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set logic {}
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} { lappend logic $iterm }
    }
    if {[llength $logic]} { lappend mends $bterm $logic }
}
if {[llength $mends]} {
    global_route -start_incremental
    set nets {}
    set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
    set index 0
    foreach {bterm logic} $mends {
        set net [$bterm getNet]
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set buffer [odb::dbInst_create $block $master port_mend_buffer_$index]
        set branch [odb::dbNet_create $block port_mend_net_$index]
        $buffer setLocation [$box xMin] [$box yMin]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $branch
        foreach iterm $logic {
            $iterm disconnect
            $iterm connect $branch
        }
        puts "eco: [$bterm getName] reaches [llength $logic] logic pins, which get a buffer"
        dict set nets [$net getName] $net
        dict set nets [$branch getName] $branch
        incr index
    }
    global_connect
    detailed_placement
    route_again $block $nets $top_layer $out
}

# hold, slew and load by the extracted wires, which move the tree's arrivals more than
# estimates tell; each round routes the changed nets again and extracts anew
for {set round 0} {$round < $eco_rounds} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
    write_spef $out/route.spef
    read_spef $out/route.spef
    set hold [sta::worst_slack -min]
    with_output_to_variable electrical { report_check_types -max_slew -max_capacitance -violators }
    set faults [regexp -all {VIOLATED} $electrical]
    set setup [sta::worst_slack -max]
    puts [format "eco round %d: setup %.1f ps, hold %.1f ps, %d slew and load faults" $round $setup $hold $faults]
    set setup_short [expr {[info exists eco_setup_margin] && $setup < $eco_setup_margin}]
    if {$hold >= $eco_hold_margin && !$faults && !$setup_short} break

    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getMaster] }
    global_route -start_incremental
    # setup first, by sizing on the extracted wires, so that hold repair then keeps it
    if {$setup_short} {
        repair_timing -setup -setup_margin $eco_setup_margin -max_buffer_percent 1
    }
    repair_hold $eco_hold_margin 5
    repair_design
    assign_by_location $block
    detailed_placement

    # nets of new or resized cells lose their wires and are routed again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    puts "eco round $round: [dict size $touched] nets routed again"
    route_again $block $touched $top_layer $out
}

set drc_count 0
if {[file exists $out/drc.rpt]} {
    set file [open $out/drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
    }
    close $file
}
puts "router drc violations: $drc_count"
write_stage eco
