set level $::env(LEVEL)
set out $::env(STAGE_DIR)
file mkdir $out
source flow/defaults.tcl
source $::env(CFG)

# one corner a session, the slow one unless named; repair stages load both
proc corner_libs {corner} {
    set libs [concat [dict get [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] $corner] $::env(MACRO_LIBS)]
    if {[info exists ::env(PARTITION_LIBS_$corner)]} { lappend libs {*}$::env(PARTITION_LIBS_$corner) }
    return $libs
}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [corner_libs $corner] { read_liberty -corner $corner $lib }
    }
    set corner [lindex $corners 0]
} else {
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
    set corners [list $corner]
    foreach lib [corner_libs $corner] { read_liberty $lib }
}

# sdc that names nothing fails the stage
set unmatched 0
proc read_checked_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found]} {
                puts "Error: QUERY $args matches nothing"
                incr ::unmatched
            }
            return $found
        }]
    }
    read_sdc $file
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
}

# hold repair, with the kit's delay cells free for it alone
set hold_repair_options [expr {[info exists ::env(HOLD_REPAIR_OPTIONS)] ? $::env(HOLD_REPAIR_OPTIONS) : {}}]
proc repair_hold {margin buffer_percent} {
    set cells [get_lib_cells $::env(HOLD_CELLS)]
    unset_dont_use $cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $buffer_percent {*}$::hold_repair_options
    set_dont_use $cells
}

proc stage_fail {message} {
    puts "Error: $message"
    exit 1
}

proc write_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}

# macros and partitions inside the core, on the grid, apart
proc check_macros {block} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set grid [[ord::get_db] getTech]
    set manufacturing [$grid getManufacturingGrid]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            stage_fail "macro [$inst getName] leaves the core"
        }
        if {[$box xMin] % $manufacturing || [$box yMin] % $manufacturing} {
            stage_fail "macro [$inst getName] is off the manufacturing grid"
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                stage_fail "macros [$inst getName] and $other overlap"
            }
        }
        lappend boxes [$inst getName] $box
    }
}

# own cells by region: registers by name, the logic between them by its nets
proc region_members {block} {
    set members {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        foreach {name patterns} $::regions {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    dict set members [$inst getName] $name
                    break
                }
            }
        }
    }

    # cells that drive a port on a free edge stay in the rows beside it
    set free {}
    foreach pattern [expr {[info exists ::free_ports] ? $::free_ports : {}}] {
        foreach bterm [$block getBTerms] {
            if {![string match $pattern [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
            foreach iterm [[$bterm getNet] getITerms] {
                if {[$iterm isOutputSignal]} { dict set free [[$iterm getInst] getName] 1 }
            }
        }
    }

    # unnamed cells take the region that most of their neighbours have; clock, reset and scan nets do not count
    for {set pass 0} {$pass < 30} {incr pass} {
        set added {}
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {[dict exists $members $name] || [dict exists $free $name] || [[$inst getMaster] isBlock]} continue
            set votes {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} continue
                set terms [$net getITerms]
                if {[llength $terms] > 40} continue
                foreach other $terms {
                    set other_name [[$other getInst] getName]
                    if {[dict exists $members $other_name]} {
                        dict incr votes [dict get $members $other_name]
                    }
                }
            }
            if {![dict size $votes]} continue
            set best [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
            dict set added $name $best
        }
        if {![dict size $added]} break
        set members [dict merge $members $added]
    }
    return $members
}

proc assign_regions {block} {
    if {![info exists ::regions]} return
    set members [region_members $block]
    dict for {name region_name} $members {
        set inst [$block findInst $name]
        if {[$inst getGroup] ne "NULL"} continue
        set region [$block findRegion $region_name]
        if {$region eq "NULL"} { stage_fail "region $region_name is missing" }
        [lindex [$region getGroups] 0] addInst $inst
    }
}

# cells added by repair join the fence they stand in, and the rest stay in the channels
proc assign_by_location {block} {
    if {![info exists ::regions]} return
    foreach {name patterns} $::regions {
        set region [$block findRegion $name]
        set group [lindex [$region getGroups] 0]
        foreach box [$region getBoundaries] {
            set fence($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        foreach {name patterns} $::regions {
            lassign $fence($name) x0 y0 x1 y1
            if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
                [lindex [[$block findRegion $name] getGroups] 0] addInst $inst
                break
            }
        }
    }
}

# nets from a group of drivers to a group of loads, through the buffers and inverters between them
proc nets_between {block from to} {
    set nets {}
    set front {}
    foreach inst [$block getInsts] {
        if {![string match $from [$inst getName]]} continue
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend front [$iterm getNet] }
        }
    }
    foreach bterm [$block getBTerms] {
        if {[string match $from [$bterm getName]] && [$bterm getNet] ne "NULL"} { lappend front [$bterm getNet] }
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            set reached 0
            set onward {}
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match $to [$inst getName]] || [string match $to [[$inst getMaster] getName]]} {
                    set reached 1
                } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend onward [$out getNet] }
                    }
                }
            }
            foreach bterm [$net getBTerms] {
                if {[string match $to [$bterm getName]]} { set reached 1 }
            }
            if {$reached || [llength $onward]} {
                dict set nets [$net getName] 1
                lappend next {*}$onward
            }
        }
        set front $next
    }
    return [dict keys $nets]
}

# layers of the channel's long nets
proc assign_net_layers {block} {
    if {![info exists ::net_layers]} return
    foreach {from to layers} $::net_layers {
        set names [nets_between $block $from $to]
        if {![llength $names]} { stage_fail "no net runs from $from to $to" }
        set_net_routing -layers $layers [get_nets [lmap name $names {string map {[ \\[ ] \\]} $name}]]
        puts "[llength $names] nets from $from to $to on $layers"
    }
}

# design and timing repair with the test ports free: the clock gates' test enables are
# constant in both modes, so repair would not see their loads otherwise
proc repair_stage {block} {
    global setup_margin hold_margin hold_buffer_percent setup_repair_options repair_config
    set test_ports [get_ports {scan_en test_mode}]
    unset_case_analysis $test_ports
    repair_design -case_ports
    set_case_analysis 0 $test_ports

    if {[llength $repair_config]} { set_opt_config {*}$repair_config }
    repair_timing -setup {*}$setup_repair_options -setup_margin $setup_margin
    repair_hold $hold_margin $hold_buffer_percent
    assign_by_location $block
    detailed_placement
}
