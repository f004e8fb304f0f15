# The partitions' registers sit behind their own trees, longer in the level engine than in the
# slices. A tree builder that balances the top's registers against that insertion makes up the
# time with long wires, which do not scale between corners and leave hold misses at the fast one.
# So the top's registers and the slices hang on buffer chains, whose delay scales as the
# partitions' trees do, and each chain is trimmed until the three groups meet at the slow corner.

proc clock_arrival {pin {corner slow}} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    stage_fail "no clock arrival at [get_full_name $pin]"
}

proc iterm_pin {iterm} {
    get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# insertion delay of a partition: the mean clock arrival at its registers, which the abstract
# writes beside its timing view, since the view gives only the earliest and latest
proc partition_insertion {master {corner slow}} {
    foreach lib $::env(PARTITION_LIBS_$corner) {
        if {[file tail $lib] ne "${master}_$corner.lib"} continue
        set file [open [file rootname $lib].clock]
        set text [read $file]
        close $file
        if {[regexp {mean_clock_arrival_ps ([-0-9.]+)} $text -> value]} { return [expr {$value - $::partition_clock_delay}] }
    }
    stage_fail "no insertion delay for $master"
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# a chain of buffers from a net to its sinks, the cells spread along a path of points so that
# the chain is the wire's repeaters too; later steps add or remove cells at its head
proc path_points {path count} {
    set length 0
    foreach {x0 y0} [lrange $path 0 end-2] {x1 y1} [lrange $path 2 end] {
        set length [expr {$length + abs($x1 - $x0) + abs($y1 - $y0)}]
    }
    set points {}
    for {set index 1} {$index <= $count} {incr index} {
        set left [expr {$length * $index / double($count)}]
        for {set corner 0} {$corner + 3 < [llength $path]} {incr corner 2} {
            lassign [lrange $path $corner [expr {$corner + 3}]] x0 y0 x1 y1
            set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$left <= $piece || $corner + 5 >= [llength $path]} break
            set left [expr {$left - $piece}]
        }
        set share [expr {$piece > 0 ? min(1.0, $left / $piece) : 0}]
        lappend points [list [expr {int($x0 + ($x1 - $x0) * $share)}] [expr {int($y0 + ($y1 - $y0) * $share)}]]
    }
    return $points
}

proc build_chain {block name source sinks path count {last_buffer ""}} {
    set master [[ord::get_db] findMaster $::clock_chain_buffer]
    set net $source
    set cells {}
    set index 0
    foreach point [path_points $path $count] {
        if {$index == $count - 1 && $last_buffer ne ""} { set master [[ord::get_db] findMaster $last_buffer] }
        set cell [odb::dbInst_create $block $master ${name}_$index]
        $cell setLocation {*}$point
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_net_$index]
        $net setSigType CLOCK
        [$cell findITerm Y] connect $net
        lappend cells $cell
        incr index
    }
    foreach iterm $sinks {
        $iterm disconnect
        $iterm connect $net
    }
    set ::chain_cells($name) $cells
    set ::chain_serial($name) $index
    return $net
}

proc remove_chain {block name source} {
    set end [[[lindex $::chain_cells($name) end] findITerm Y] getNet]
    set sinks {}
    foreach iterm [$end getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    foreach cell $::chain_cells($name) {
        set output [[$cell findITerm Y] getNet]
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
    }
    foreach iterm $sinks {
        $iterm connect $source
    }
    return $sinks
}

proc lengthen_chain {block name count} {
    set master [[ord::get_db] findMaster $::clock_chain_buffer]
    for {set index 0} {$index < $count} {incr index} {
        set head [lindex $::chain_cells($name) 0]
        set input [[$head findITerm A] getNet]
        set cell [odb::dbInst_create $block $master ${name}_$::chain_serial($name)]
        set net [odb::dbNet_create $block ${name}_net_$::chain_serial($name)]
        incr ::chain_serial($name)
        $net setSigType CLOCK
        $cell setLocation {*}[$head getLocation]
        $cell setPlacementStatus PLACED
        [$cell findITerm A] connect $input
        [$cell findITerm Y] connect $net
        [$head findITerm A] disconnect
        [$head findITerm A] connect $net
        set ::chain_cells($name) [linsert $::chain_cells($name) 0 $cell]
    }
}

proc shorten_chain {block name count} {
    for {set index 0} {$index < $count && [llength $::chain_cells($name)] > 1} {incr index} {
        set head [lindex $::chain_cells($name) 0]
        set input [[$head findITerm A] getNet]
        set output [[$head findITerm Y] getNet]
        set next [lindex $::chain_cells($name) 1]
        odb::dbInst_destroy $head
        odb::dbNet_destroy $output
        [$next findITerm A] connect $input
        set ::chain_cells($name) [lrange $::chain_cells($name) 1 end]
    }
}

proc balance_partition_clocks {block clock_port tree_options} {
    set source [[$block findBTerm $clock_port] getNet]
    set anchor [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]
    set die [$block getDieArea]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    set dbu [$block getDbUnitsPerMicron]
    set start_x [$anchor xMin]
    set start_y [expr {[$anchor yMin] - 2 * $dbu}]

    # every partition gets a chain from the port along the north band and down its channel
    # to its clock pin, and the top's registers one into the middle of each fence
    set insertion {}
    set registers {}
    set partitions {}
    foreach iterm [$source getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            dict set insertion [$inst getName] [partition_insertion [[$inst getMaster] getName]]
            lappend partitions $iterm
        } else {
            lappend registers $iterm
        }
    }
    set latest [tcl::mathfunc::max {*}[dict values $insertion]]
    set paths {}
    set counts {}
    set least_counts {}
    foreach iterm $partitions {
        set name [[$iterm getInst] getName]
        lassign [$iterm getAvgXY] found x y
        set box [[$iterm getInst] getBBox]
        if {$y >= [$box yMax] - $dbu} {
            set y [expr {$y + 2 * $dbu}]
        } else {
            set x [expr {$x < $centre ? $x + 2 * $dbu : $x - 2 * $dbu}]
        }
        set path [list $start_x $start_y $x $start_y $x $y]
        set length [expr {(abs($start_y - $y) + abs($start_x - $x)) / double($dbu)}]
        set spaced [expr {int(ceil($length / $::clock_chain_spacing))}]
        dict set paths $name $path
        dict set least_counts $name $spaced
        dict set counts $name [expr {$spaced + int(round(($latest - [dict get $insertion $name]) / $::clock_chain_step))}]
        build_chain $block clock_chain_$name $source [list $iterm] $path [dict get $counts $name] $::clock_pin_buffer
    }
    # registers by fence, each fence with a chain to its centre and a tree of its own there,
    # so that no tree of the top spans the die with wires that do not scale between corners
    set fences {}
    foreach iterm $registers {
        set group [[$iterm getInst] getGroup]
        dict lappend fences [expr {$group eq "NULL" ? $::clock_default_fence : [$group getName]}] $iterm
    }
    set nets {}
    set register_groups {}
    dict for {fence members} $fences {
        set region [$block findRegion $fence]
        set box [lindex [$region getBoundaries] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {min($start_y - int($::clock_register_drop * $dbu), ([$box yMin] + [$box yMax]) / 2)}]
        set path [list $start_x $start_y $start_x $y $x $y]
        set length [expr {(abs($start_y - $y) + abs($start_x - $x)) / double($dbu)}]
        set count [expr {max(int(ceil($length / $::clock_chain_spacing)), int(round($latest * 0.5 / $::clock_chain_step)))}]
        lappend nets [[build_chain $block clock_chain_registers_$fence $source $members $path $count] getName]
        dict set register_groups registers_$fence $members
    }

    foreach clock [all_clocks] {
        set port [get_full_name [lindex [get_property $clock sources] 0]]
        if {$port ne $clock_port} { lappend nets [[[$block findBTerm $port] getNet] getName] }
    }
    clock_tree_synthesis -clk_nets $nets -no_insertion_delay -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
        -sink_clustering_size $::clock_cluster_size -sink_clustering_max_diameter $::clock_cluster_diameter {*}$tree_options

    # internal register arrival of each group, trimmed by whole buffers towards the latest
    # partition; the chains scale less between corners than the partitions' trees, so the
    # miss at the fast corner, scaled to the slow one, counts half
    foreach corner {slow fast} {
        foreach iterm $partitions {
            set name [[$iterm getInst] getName]
            dict set corner_insertion $corner $name [partition_insertion [[[$iterm getInst] getMaster] getName] $corner]
        }
    }
    set scale [expr {$latest / [tcl::mathfunc::max {*}[dict values [dict get $corner_insertion fast]]]}]
    for {set round 0} {$round < 10} {incr round} {
        assign_by_location $block
        detailed_placement
        estimate_parasitics -placement
        set times {}
        foreach corner {slow fast} {
            foreach iterm $partitions {
                set name [[$iterm getInst] getName]
                dict set times $corner $name [expr {[clock_arrival [iterm_pin $iterm] $corner] + [dict get $corner_insertion $corner $name]}]
            }
            dict for {group members} $register_groups {
                dict set times $corner $group [mean [lmap iterm $members {clock_arrival [iterm_pin $iterm] $corner}]]
            }
        }
        set reference [lindex [lsort -real -stride 2 -index 1 -decreasing $insertion] 0]
        set times [dict map {name slow_time} [dict get $times slow] {
            set fast_time [dict get $times fast $name]
            set fast_reference [dict get $times fast $reference]
            expr {$slow_time + (($fast_time - $fast_reference) * $scale - ($slow_time - [dict get $times slow $reference])) / 2}
        }]
        set target [dict get $times $reference]
        set report "clock balance round $round:"
        dict for {name time} $times {
            append report [format " %s %.1f ps (%d)" $name $time [llength $::chain_cells(clock_chain_$name)]]
        }
        puts $report

        # a chain that cannot be shortened further holds the reference back
        set deficit 0
        dict for {name time} $times {
            if {$name eq $reference || [string match registers_* $name]} continue
            set step [expr {int(round(($target - $time) / $::clock_chain_step))}]
            set least [dict get $least_counts $name]
            if {[dict get $counts $name] + $step < $least} {
                set deficit [expr {max($deficit, $least - [dict get $counts $name] - $step)}]
            }
        }
        set moved 0
        if {$deficit} {
            set sinks [remove_chain $block clock_chain_$reference $source]
            dict incr counts $reference $deficit
            build_chain $block clock_chain_$reference $source $sinks [dict get $paths $reference] [dict get $counts $reference] $::clock_pin_buffer
            incr moved
            continue
        }
        dict for {name time} $times {
            set step [expr {int(round(($target - $time) / $::clock_chain_step))}]
            if {$name eq $reference || abs($target - $time) <= $::clock_chain_tolerance || $step == 0} continue
            if {[string match registers_* $name]} {
                if {$step > 0} { lengthen_chain $block clock_chain_$name $step } else { shorten_chain $block clock_chain_$name [expr {-$step}] }
            } else {
                set sinks [remove_chain $block clock_chain_$name $source]
                dict incr counts $name $step
                build_chain $block clock_chain_$name $source $sinks [dict get $paths $name] [dict get $counts $name] $::clock_pin_buffer
            }
            incr moved
        }
        if {!$moved} break
    }
}
