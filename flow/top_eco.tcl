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
define_process_corner -ext_model_index 0 X

proc extract {} {
    extract_parasitics -ext_model_file $::env(RCX_RULES) -lef_res
    write_spef $::out/route.spef
    read_spef $::out/route.spef
}

# a pin over its slew limit gets its driver one size up, in place of a whole repair of slews,
# which here rebuffered 8,339 nets and cost 71 ps of setup
proc larger_drivers {} {
    with_output_to_variable violators { report_check_types -max_slew -violators }
    set resized 0
    foreach line [split $violators \n] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> pin]} continue
        set net [get_nets -of_objects [get_pins $pin]]
        foreach driver [get_pins -of_objects $net -filter "direction==output"] {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
            if {[$inst isDoNotTouch] || [info exists done([$inst getName])]} continue
            set done([$inst getName]) 1
            set master [[$inst getMaster] getName]
            if {![regexp {^(\w+?)x(\d+)(f?)_ASAP7_75t_(\w+)$} $master -> base drive suffix flavour]} continue
            set next ""
            foreach size {2 3 4 5 6 8 10 12 16 24} {
                if {$size <= $drive} continue
                foreach candidate [list ${base}x${size}${suffix}_ASAP7_75t_$flavour ${base}x${size}_ASAP7_75t_$flavour ${base}x${size}f_ASAP7_75t_$flavour] {
                    if {[[ord::get_db] findMaster $candidate] ne "NULL"} { set next $candidate; break }
                }
                if {$next ne ""} break
            }
            if {$next eq ""} continue
            $inst swapMaster [[ord::get_db] findMaster $next]
            incr resized
        }
    }
    return $resized
}

# only new and resized cells move, so that the nets around them keep their wires; the nets of
# the cells that changed lose their wires and are routed again
proc reroute {block before} {
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [$inst getMaster]} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    return [dict size $touched]
}

# Setup of the few ends that the routed wires leave short, hold of the ends that miss, and the
# slews that the routed wires leave over their limits, in rounds, by the extracted wires.
extract
puts [format "eco before: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]
for {set round 0} {$round < $eco_rounds} {incr round} {
    set before {}
    foreach inst [$block getInsts] { dict set before [$inst getName] [$inst getMaster] }
    global_route -start_incremental
    repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap
    if {$round == 0} { repair_hold $eco_hold_margin 10 }
    if {$round == 0} {
        foreach name $eco_strong_buffers {
            set inst [$block findInst $name]
            $inst setDoNotTouch 0
            $inst swapMaster [[ord::get_db] findMaster $enable_branch_buffer]
            $inst setDoNotTouch 1
        }
    }
    set resized [larger_drivers]
    assign_by_location $block
    set nets [reroute $block $before]
    extract
    puts [format "eco round %d: %d drivers larger, %d nets routed again, setup %.1f ps, hold %.1f ps" \
        $round $resized $nets [sta::worst_slack -max] [sta::worst_slack -min]]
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
