source flow/setup.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }
source $::env(RC_SCRIPT)
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
source $::env(PLAN)

# nets of the plan: a base net by its driver or port, a new net by the spare that drives it
proc plan_net {block ref} {
    switch [lindex $ref 0] {
        drive {
            set inst [$block findInst [lindex $ref 1]]
            if {$inst eq "NULL"} { stage_fail "no instance [lindex $ref 1]" }
            set iterm [$inst findITerm [lindex $ref 2]]
            if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { stage_fail "no net on [lindex $ref 1]/[lindex $ref 2]" }
            return [$iterm getNet]
        }
        port {
            set bterm [$block findBTerm [lindex $ref 1]]
            if {$bterm eq "NULL"} { stage_fail "no port [lindex $ref 1]" }
            return [$bterm getNet]
        }
        new {
            set name eco_[regsub -all {[^A-Za-z0-9_]} "[lindex $ref 1]_[lindex $ref 2]" _]
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
            return $net
        }
    }
    stage_fail "unknown net reference $ref"
}

# a load that reaches a scan input, directly or through the buffers and inverters of a link
proc chain_load {iterm} {
    if {![$iterm isInputSignal]} { return 0 }
    if {[[$iterm getMTerm] getName] eq "SI"} { return 1 }
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} { return 0 }
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[chain_load $load]} { return 1 }
        }
    }
    return 0
}

# spares, their tie nets and the enable trees are dont_touch, and stay so
proc move_pin {iterm net touched_name} {
    upvar $touched_name touched
    set inst [$iterm getInst]
    set held_inst [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] $old
        set held_net [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held_net
    }
    set held_net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held_net
    dict set touched [$net getName] $net
    $inst setDoNotTouch $held_inst
}

global_route -start_incremental
set touched {}

# spare gates and the new registers take their inputs and drive their new nets
foreach gate $eco_gates {
    lassign $gate name inputs outputs
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { stage_fail "no spare $name" }
    foreach {pin ref} $inputs {
        move_pin [$inst findITerm $pin] [plan_net $block $ref] touched
    }
    foreach pin $outputs {
        move_pin [$inst findITerm $pin] [plan_net $block [list new $name $pin]] touched
    }
}

# changed registers read their new cones; the gates that fed them stay in place, unloaded
set dead {}
foreach rewire $eco_rewires {
    lassign $rewire name pin ref
    set iterm [[$block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    move_pin $iterm [plan_net $block $ref] touched
    if {![llength [lmap load [$old getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]]} {
        foreach driver [$old getITerms] { lappend dead [[$driver getInst] getName] }
    }
}

# a new register takes its neighbour's clock and scan enable, and follows it in its chain
foreach register $eco_registers {
    lassign $register name spare neighbour_name
    set inst [$block findInst $spare]
    set neighbour [$block findInst $neighbour_name]
    foreach pin {CLK SE} {
        move_pin [$inst findITerm $pin] [[$neighbour findITerm $pin] getNet] touched
    }
    set link [[$neighbour findITerm QN] getNet]
    set next ""
    foreach load [$link getITerms] {
        if {[$load getInst] ne $inst && [chain_load $load]} { set next $load }
    }
    if {$next eq ""} { stage_fail "$neighbour_name leads to no scan input" }
    set new_link [[$inst findITerm QN] getNet]
    move_pin $next $new_link touched
    move_pin [$inst findITerm SI] $link touched
    puts "register $name is $spare, clocked and chained after $neighbour_name, before [[$next getInst] getName]"
}

# wires of every net whose pins changed
proc route_touched {touched} {
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
}
route_touched $touched
set all_touched $touched

# Hold of the new paths at the fast corner by the extracted wires. An end that misses the
# margin gets the nearest free spare delay cell, or else buffer, in front of its pin, and the
# nets are routed again, one cell an end a round. The new shadow bit's update term reads
# cfg_update behind its port buffer alone, 32 ps short of hold.
define_process_corner -ext_model_index 0 X
set ends {}
foreach rewire $eco_rewires { lappend ends [[$block findInst [lindex $rewire 0]] findITerm [lindex $rewire 1]] }
foreach register $eco_registers { lappend ends [[$block findInst [lindex $register 1]] findITerm D] }
set delays {}
for {set round 0} {$round < $::env(ECO_HOLD_ROUNDS)} {incr round} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
    write_spef $out/eco.spef
    read_spef $out/eco.spef
    set short {}
    foreach pin $ends {
        set name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
        set path [find_timing_paths -to [get_pins $name] -path_delay min -corner fast]
        set slack [expr {[llength $path] ? [get_property [lindex $path 0] slack] : 1e9}]
        puts [format "eco hold round %d: %s %.1f ps" $round $name $slack]
        if {$slack < $::env(ECO_HOLD_MARGIN)} { lappend short $pin }
    }
    if {![llength $short]} break
    global_route -start_incremental
    set touched {}
    foreach pin $short {
        lassign [[$pin getInst] getLocation] x y
        set best ""
        foreach kind {delay buf} {
            foreach inst [$block getInsts] {
                if {![regexp "^${spare_prefix}c\\d+_${kind}_\\d+$" [$inst getName]] || [$inst getName] in $delays} continue
                lassign [$inst getLocation] sx sy
                set distance [expr {abs($sx - $x) + abs($sy - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $inst
                    set best_distance $distance
                }
            }
            if {$best ne ""} break
        }
        if {$best eq ""} { stage_fail "no free spare delay or buffer for [[$pin getInst] getName]" }
        set old [$pin getNet]
        set net [odb::dbNet_create $block eco_hold_[llength $delays]]
        move_pin $pin $net touched
        move_pin [$best findITerm A] $old touched
        move_pin [$best findITerm Y] $net touched
        lappend delays [$best getName]
        puts "eco hold round $round: [$best getName] in front of [[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
    route_touched $touched
    set all_touched [dict merge $all_touched $touched]
}
puts "spare delay cells for hold: [llength $delays] ([join $delays {, }])"
if {[llength $short]} { stage_fail "hold of [llength $short] new ends short of $::env(ECO_HOLD_MARGIN) ps after $::env(ECO_HOLD_ROUNDS) rounds" }

set drc_count 0
if {[file exists $out/drc.rpt]} {
    set file [open $out/drc.rpt]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr drc_count }
    }
    close $file
}
puts "router drc violations: $drc_count"

# the touched nets and their routed lengths
set report [open $out/nets.rpt w]
set dbu [$block getDbUnitsPerMicron]
foreach name [lsort [dict keys $all_touched]] {
    set net [$block findNet $name]
    set wire [$net getWire]
    set length [expr {$wire eq "NULL" ? 0 : [$wire getLength] / double($dbu)}]
    puts $report [format "%-60s %8.2f um %3d pins" $name $length [llength [$net getITerms]]]
}
close $report
puts "nets touched: [dict size $all_touched], gates left unloaded: [llength [lsort -unique $dead]]"
write_stage eco
write_verilog $out/$::env(LEVEL).v
