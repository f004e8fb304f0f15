source flow/setup.tcl
read_db $::env(INPUT)
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }
source $::env(RC_SCRIPT)
set_dont_use $::env(DONT_USE)
set_routing_layers -signal $signal_layers -clock $clock_layers
assign_net_layers [ord::get_db_block]

# the platform's clock wire is far more resistive than M5, where the tree runs
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# srams leave the clock net while the tree is built, so they are not put on a
# macro tree of their own far ahead of the registers that feed them
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm clk]
    lappend detached $inst [$pin getNet]
    $pin disconnect
}

if {[info exists partition_cells]} {
    source flow/clock_balance.tcl
    balance_partition_clocks $block clk $clock_tree_options
} else {
    clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
        -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter {*}$clock_tree_options
}

# each sram joins the branch above the nearest leaf of its own clock, so its
# pin loads no leaf and its clock runs slightly ahead of its registers
proc subtree_leaves {net} {
    set leaves {}
    set front [list $net]
    while {[llength $front]} {
        set onward {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
                    set sinks 0
                    foreach load [[$out getNet] getITerms] {
                        if {[$load isInputSignal] && [[[$load getInst] getMaster] isSequential]} { incr sinks }
                    }
                    if {$sinks} { lappend leaves [list $inst $net] }
                    lappend onward [$out getNet]
                }
            }
        }
        set front $onward
    }
    return $leaves
}
# A rail between the last strap and a macro halo is fed from one side only: a BUFx12 that
# clocked two srams stood 4 um out along such a rail in the slice and dropped 7.1 mV there, so
# a strong sram clock buffer moves in between two straps of its row.
set straps {}
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] >= [$box getDY]} continue
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
    }
}
proc keep_off_rail_end {block inst} {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set gap [expr {[$block getDbUnitsPerMicron] * 3 / 10}]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y < [$box yMin] || $y >= [$box yMax] || $x < [$box xMin] || $x >= [$box xMax]} continue
        set west {}
        set east {}
        foreach strap $::straps {
            lassign $strap sx low high
            if {$sx <= [$box xMin] || $sx >= [$box xMax] || $low > [$box yMin] || $high < [$box yMax]} continue
            if {$sx < $x} { lappend west $sx } elseif {$sx > $x + $width} { lappend east $sx }
        }
        if {[llength $west] && ![llength $east]} {
            set target [expr {[tcl::mathfunc::max {*}$west] - $width - $gap}]
        } elseif {[llength $east] && ![llength $west]} {
            set target [expr {[tcl::mathfunc::min {*}$east] + $gap}]
        } else {
            return
        }
        $inst setLocation $target $y
        puts [format "%s off the rail's open end, %.2f um" [$inst getName] [expr {($target - $x) / double([$block getDbUnitsPerMicron])}]]
        return
    }
}

foreach {inst old_net} $detached {
    set pin [$inst findITerm clk]
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 1e30
    foreach leaf [subtree_leaves $old_net] {
        lassign $leaf buffer parent
        lassign [$buffer getLocation] bx by
        set distance [expr {abs($bx - $x) + abs($by - $y)}]
        if {$distance < $best_distance} { set best $parent; set best_distance $distance }
    }
    if {$best eq ""} { stage_fail "no leaf under [$old_net getName] for [$inst getName]" }
    $pin connect $best
    # the branch buffer above may stand far from the sram: a BUFx4 at the north end of the slice
    # drove two srams 57 and 100 um south, which put its leaves 64 ps behind the mean
    foreach iterm [$best getITerms] {
        set driver [$iterm getInst]
        if {![$iterm isOutputSignal] || ![string match BUFx4_* [[$driver getMaster] getName]]} continue
        $driver swapMaster [[ord::get_db] findMaster $sram_branch_buffer]
        puts "[$driver getName] drives a sram clock, now $sram_branch_buffer"
        keep_off_rail_end $block $driver
    }
    puts [format "%s clock from %s, %.1f um from the leaf" [$inst getName] [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

source flow/scan_order.tcl
order_chains_by_leaf $block $chains

# timing with the tree: port budgets move to the registers' mean arrival
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
assign_by_location $block
detailed_placement
estimate_parasitics -placement

report_clock_skew -digits 1 > $out/skew.rpt
report_clock_latency -digits 1 > $out/latency.rpt

foreach corner $corners {
    report_checks -scenes $corner -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $out/hold_tree_$corner.rpt
}

if {$buffer_ports} { buffer_ports -inputs -outputs }

# long channel nets lose the repeaters of the placement, which stand out of order along the
# channel, and repair buffers them again along their routes
foreach {from to} [expr {[info exists rebuffered_nets] ? $rebuffered_nets : {}}] {
    set buffers {}
    foreach name [nets_between $block $from $to] {
        foreach iterm [[$block findNet $name] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} { lappend buffers [$inst getName] }
        }
    }
    puts "[llength $buffers] repeaters removed between $from and $to"
    # an empty list would strip every buffer, the clock tree's too
    set cells [lmap name $buffers {get_cells [string map {[ \\[ ] \\]} $name]}]
    if {[llength [concat {*}$cells]] != [llength $buffers]} { stage_fail "repeaters between $from and $to not found" }
    if {[llength $cells]} { remove_buffers {*}$cells }
}
repair_stage $block
estimate_parasitics -placement

# port registers keep within the window of the mean arrival: late ones get a light buffer of
# their own beside them, fed from the net that drives their leaf buffer. This follows repair,
# which moved the mean 28 ps in the slice, and hold is repaired again behind it.
proc clock_arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
    return ""
}
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [$pin instance]
    if {[get_property $inst is_macro] || [string match ICG* [get_property [get_property $inst liberty_cell] name]]} continue
    set time [clock_arrival $pin]
    if {$time ne ""} { dict set arrivals [get_full_name $inst] $time }
}
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] {get_full_name $port}] {^(scan_en|test_mode)$}]
set port_registers [concat [get_fanout -from [get_ports $data_inputs] -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
set late {}
foreach inst [lsort -unique [lmap cell $port_registers {get_full_name $cell}]] {
    if {![dict exists $arrivals $inst] || [dict get $arrivals $inst] - $mean <= $port_window} continue
    set clock_pin [[$block findInst $inst] findITerm CLK]
    set leaf_driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set leaf_driver [$iterm getInst] }
    }
    if {$leaf_driver eq "" || ![string match BUF* [[$leaf_driver getMaster] getName]]} continue
    dict lappend late [$leaf_driver getName] $clock_pin
    puts [format "late port register %s: %+.1f ps under %s" $inst [expr {[dict get $arrivals $inst] - $mean}] [$leaf_driver getName]]
}
# nets up the branch from the leaf buffer's input to the root
proc branch_nets {block leaf} {
    set nets {}
    set net [[[$block findInst $leaf] findITerm A] getNet]
    while 1 {
        lappend nets $net
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return $nets }
        set net [[$driver findITerm A] getNet]
    }
}


set port_buffer [[ord::get_db] findMaster $port_clock_buffer]
set index 0
# each buffer takes the feed up the branch that brings its registers nearest the mean
dict for {leaf pins} $late {
    set x 0
    set y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] px py
        incr x $px
        incr y $py
    }
    set buffer [odb::dbInst_create $block $port_buffer port_clock_buffer_$index]
    set net [odb::dbNet_create $block port_clock_net_$index]
    $net setSigType CLOCK
    $buffer setLocation [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    set best ""
    set best_gap 1e9
    foreach feed [branch_nets $block $leaf] {
        # a net that clocks srams is slower once routed than its estimate shows (a port buffer
        # on one in the slice came 52 ps late at sign-off), so none feeds a port buffer
        set clocks_macro 0
        foreach iterm [$feed getITerms] {
            if {[[[$iterm getInst] getMaster] isBlock]} { set clocks_macro 1 }
        }
        if {$clocks_macro} continue
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        set time [expr {[tcl::mathop::+ {*}[lmap pin $pins {clock_arrival [get_pins [string map {[ \\[ ] \\]} "[[$pin getInst] getName]/CLK"]]}]] / [llength $pins]}]
        if {abs($time - $mean) < $best_gap} {
            set best $feed
            set best_gap [expr {abs($time - $mean)}]
        }
    }
    if {$best eq ""} { stage_fail "no feed for the port clock buffer of $leaf" }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $best
    puts [format "port_clock_buffer_%d fed from %s, %+.1f ps" $index [$best getName] $best_gap]
    incr index
}
global_connect
puts [format "mean clock arrival %.1f ps, %d late port registers under %d leaves get their own buffer" \
    $mean [llength [concat {*}[dict values $late]]] [dict size $late]]
estimate_parasitics -placement
repair_hold $hold_margin $hold_buffer_percent
assign_by_location $block
detailed_placement
estimate_parasitics -placement


with_output_to_variable placement { check_placement -verbose }
if {[regexp -nocase {violat|error|fail} $placement]} {
    puts $placement
    stage_fail "placement is not legal"
}

foreach corner $corners {
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap} -digits 1 > $out/setup_$corner.rpt
    report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew cap} -digits 1 > $out/hold_$corner.rpt
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
write_stage cts
