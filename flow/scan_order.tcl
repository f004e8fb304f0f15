# chains are stitched anew once the tree is built, so that neighbours on a chain share a
# leaf buffer: their hold check then sees no on-chip variation of the tree above it

# next scan flop from a net, through the buffers and inverters that repair put on the chain
proc chain_next {net visited_name} {
    upvar $visited_name visited
    set front [list $net]
    while {[llength $front]} {
        set onward {}
        foreach net $front {
            foreach bterm [$net getBTerms] {
                if {[string match scan_out* [$bterm getName]]} { return [list port $bterm] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} { return [list flop $inst] }
                if {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
                    lappend visited $inst
                    foreach out [$inst getITerms] {
                        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend onward [$out getNet] }
                    }
                }
            }
        }
        set front $onward
    }
    return {}
}

proc chain_flops {block chain visited_name} {
    upvar $visited_name visited
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    set flops {}
    while 1 {
        set found [chain_next $net visited]
        if {![llength $found]} {
            set loads [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]}]
            stage_fail "chain $chain breaks after [llength $flops] flops, at net [$net getName] with pins $loads"
        }
        lassign $found kind object
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} { stage_fail "chain $chain ends at [$object getName]" }
            return $flops
        }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
    }
}

# a fixed buffer between a port and its chain
proc port_buffer_on {net side} {
    if {$net eq "NULL"} { return "" }
    foreach iterm [$net getITerms] {
        if {$side eq "input" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst isDoNotTouch] && [string match BUF* [[$inst getMaster] getName]]} { return $inst }
    }
    return ""
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc nearest_order {items start} {
    set order {}
    set here $start
    while {[llength $items]} {
        set best 0
        set best_distance 1e30
        set index 0
        foreach item $items {
            set d [distance [lindex $item 1] $here]
            if {$d < $best_distance} { set best $index; set best_distance $d }
            incr index
        }
        set item [lindex $items $best]
        set items [lreplace $items $best $best]
        lappend order [lindex $item 0]
        set here [lindex $item 1]
    }
    return $order
}

# the flops of a clock's chains are pooled and cut anew along whole leaf clusters, west to
# east in the order of the chains' scan inputs, so that a chain crosses from one leaf buffer to
# another only where a cluster ends; each piece is then stitched cluster by cluster from its input
proc order_chains_by_leaf {block chains} {
    set moved 0
    set links 0
    set shared 0
    dict for {clock numbers} $chains {
        set visited {}
        set kept {}
        set groups {}
        set total 0
        foreach chain $numbers {
            foreach inst [chain_flops $block $chain visited] {
                dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst [$inst getLocation]]
                incr total
            }
        }
        set centres {}
        dict for {leaf members} $groups {
            set x 0
            set y 0
            foreach member $members {
                lassign [lindex $member 1] mx my
                set x [expr {$x + $mx}]
                set y [expr {$y + $my}]
            }
            lappend centres [list $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]] [llength $members]]
        }

        # chains by the place of their scan input, clusters by their centre
        set inputs {}
        foreach chain $numbers {
            set box [lindex [[lindex [[$block findBTerm scan_in\[$chain\]] getBPins] 0] getBoxes] 0]
            lappend inputs [list $chain [list [$box xMin] [$box yMin]]]
        }
        set inputs [lsort -integer -index {1 0} $inputs]
        set centres [lsort -integer -index {1 0} $centres]

        # each cluster goes to the piece whose share of the flops holds its middle
        set count [llength $numbers]
        set pieces [lrepeat $count {}]
        set before 0
        foreach centre $centres {
            lassign $centre leaf place size
            set piece [expr {min($count - 1, int(($before + $size / 2.0) * $count / $total))}]
            lset pieces $piece [concat [lindex $pieces $piece] [list [list $leaf $place]]]
            incr before $size
        }

        set lengths {}
        foreach input $inputs piece $pieces {
            lassign $input chain here
            set order {}
            foreach leaf [nearest_order $piece $here] {
                set part [nearest_order [dict get $groups $leaf] $here]
                lappend order {*}$part
                set here [[lindex $part end] getLocation]
            }
            lappend lengths $chain [llength $order]

            # restitch; fixed port buffers stay at the two ends of the chain
            set previous [[$block findBTerm scan_in\[$chain\]] getNet]
            set in_buffer [port_buffer_on $previous input]
            if {$in_buffer ne ""} { set previous [[$in_buffer findITerm Y] getNet] }
            set last_leaf ""
            foreach inst $order {
                set si [$inst findITerm SI]
                if {[$si getNet] ne $previous} { incr moved }
                $si disconnect
                $si connect $previous
                set previous [[$inst findITerm QN] getNet]
                set leaf [[$inst findITerm CLK] getNet]
                if {$leaf eq $last_leaf} { incr shared }
                set last_leaf $leaf
                incr links
            }
            set bterm [$block findBTerm scan_out\[$chain\]]
            set out_buffer [port_buffer_on [$bterm getNet] output]
            if {$out_buffer ne ""} {
                $out_buffer setDoNotTouch 0
                [$out_buffer findITerm A] disconnect
                [$out_buffer findITerm A] connect $previous
                $out_buffer setDoNotTouch 1
            } else {
                $bterm disconnect
                $bterm connect $previous
            }
            lappend kept $in_buffer $out_buffer
        }
        puts "chains on $clock cut along [llength $centres] leaf clusters: [dict values $lengths] flops"

        # repeaters that the old links leave without loads go
        set seen {}
        foreach inst [lreverse $visited] {
            if {$inst in $kept || [dict exists $seen $inst]} continue
            dict set seen $inst 1
            set output ""
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { set output [$iterm getNet] }
            }
            if {$output eq "" || $output eq "NULL"} continue
            set loads [llength [$output getBTerms]]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} { incr loads }
            }
            if {!$loads} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
            }
        }
    }
    puts "scan links restitched $moved, links within one leaf $shared of $links"
}
