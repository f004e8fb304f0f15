source flow/scan.tcl
set block [ord::get_db_block]

# the port buffers stand in the bands, outside every fence, though their neighbours vote them
# in, and the cells that drive a free port's buffer stay beside it
foreach inst [$block getInsts] {
    if {![string match port_buffer_* [$inst getName]]} continue
    set leaving [list $inst]
    set port ""
    foreach pin {A Y} {
        foreach bterm [[[$inst findITerm $pin] getNet] getBTerms] { set port [$bterm getName] }
    }
    foreach pattern $free_ports {
        if {![string match $pattern $port]} continue
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend leaving [$iterm getInst] }
        }
    }
    foreach cell $leaving {
        if {[$cell getGroup] ne "NULL"} { [$cell getGroup] removeInst $cell }
    }
}

# the scan ports and the enable meet their chains only now, so their buffers follow
source flow/port_buffers.tcl
buffer_ports_in_bands $block $unbuffered_ports $late_buffered_ports
# The enables reach every scan flop and clock gate of the three fences and a pin of each
# partition. Repair's own tree put its buffers in the channels, up to 100 um from the flops
# they drive (438 ps of slew against 320 ps), so they get a fixed tree: from the port buffer a
# buffer for each side in its vertical channel, which feeds that side's end fence and slices,
# and one at the south edge of the centre fence for that fence and the level engine; each fence
# then has branch buffers over groups of leaf buffers, and those over runs of its loads.
proc enable_tree {block port branch_master leaf_master leaf_loads branch_leaves} {
    set port_net [[$block findBTerm $port] getNet]
    set net ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} { set net [[[$iterm getInst] findITerm Y] getNet] }
    }
    if {$net eq ""} { stage_fail "no buffer on $port" }
    set die [$block getDieArea]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]

    # loads by fence or partition
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {[[$inst getMaster] isBlock]} {
            set key [$inst getName]
        } elseif {[$inst getGroup] ne "NULL"} {
            set key [[$inst getGroup] getName]
        } else {
            set key centre
        }
        dict lappend loads $key [list $x $y $iterm]
    }

    # side buffers halfway down the vertical channels, beside the region's height
    set engine [[$block findInst u_level] getBBox]
    set side_y [expr {[$engine yMax] - 20 * [$block getDbUnitsPerMicron]}]
    set channel [expr {6 * [$block getDbUnitsPerMicron]}]
    set centre [lindex [[$block findRegion centre] getBoundaries] 0]
    set feeds [dict create \
        west [enable_buffer $block $branch_master ${port}_west $net [expr {[$engine xMin] - $channel}] $side_y NULL] \
        east [enable_buffer $block $branch_master ${port}_east $net [expr {[$engine xMax] + $channel}] $side_y NULL] \
        centre [enable_buffer $block $branch_master ${port}_middle $net $middle [$centre yMin] \
            [lindex [[$block findRegion centre] getGroups] 0]]]

    set leaves 0
    dict for {key members} $loads {
        set x [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 0}]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $members {lindex $load 1}]] / [llength $members]}]
        set side [expr {$key in {centre u_level} ? "centre" : $x < $middle ? "west" : "east"}]
        set region [$block findRegion $key]
        if {$region eq "NULL"} {
            # a partition pin: a buffer beside it
            set leaf [enable_buffer $block $leaf_master ${port}_$key [dict get $feeds $side] $x $y NULL]
            foreach load $members {
                [lindex $load 2] disconnect
                [lindex $load 2] connect $leaf
            }
            incr leaves
            continue
        }
        set group [lindex [$region getGroups] 0]
        set members [lsort -integer -index 0 $members]
        set branch_loads [expr {$leaf_loads * $branch_leaves}]
        for {set first 0} {$first < [llength $members]} {incr first $leaf_loads} {
            if {$first % $branch_loads == 0} {
                # a branch buffer over the next runs, at their middle
                set span [lrange $members $first [expr {$first + $branch_loads - 1}]]
                set x [expr {[tcl::mathop::+ {*}[lmap load $span {lindex $load 0}]] / [llength $span]}]
                set y [expr {[tcl::mathop::+ {*}[lmap load $span {lindex $load 1}]] / [llength $span]}]
                set branch [enable_buffer $block $branch_master ${port}_${key}_branch_[expr {$first / $branch_loads}] \
                    [dict get $feeds $side] $x $y $group]
            }
            set run [lrange $members $first [expr {$first + $leaf_loads - 1}]]
            set x [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 0}]] / [llength $run]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $run {lindex $load 1}]] / [llength $run]}]
            set leaf [enable_buffer $block $leaf_master ${port}_${key}_$leaves $branch $x $y $group]
            foreach load $run {
                [lindex $load 2] disconnect
                [lindex $load 2] connect $leaf
            }
            incr leaves
        }
    }
    puts "$port: [dict size $loads] groups, $leaves leaf buffers"
}

proc enable_buffer {block master name input x y group} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    if {$group ne "NULL"} { $group addInst $buffer }
    $buffer setDoNotTouch 1
    lappend ::enable_nets $output
    return $output
}

set enable_nets {}
foreach port $tree_enables {
    enable_tree $block $port $enable_branch_buffer $enable_leaf_buffer $enable_leaf_loads $enable_branch_leaves
}
foreach net $enable_nets { $net setDoNotTouch 1 }

write_stage scan
