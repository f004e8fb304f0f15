source flow/setup.tcl
read_db $::env(INPUT)
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }

set db [ord::get_db]
set block [ord::get_db_block]

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { stage_fail "port $name is missing" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# synchronizers keep their plain flops
set synchronizers {}
foreach modinst [$block getModInsts] {
    if {[string match hmp_sync* [[$modinst getMaster] getName]]} {
        foreach inst [[$modinst getMaster] getInsts] {
            lappend synchronizers [$inst getName]
        }
    }
}
foreach inst [$block getInsts] {
    foreach pattern $synchronizer_patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend synchronizers [$inst getName]
        }
    }
}

# scan twins: SDFH keeps the QN of DFFHQN
set scan_enable [port_net $block scan_en]
set swapped {}
set plain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock] || [string match ICG* $master]} continue
    if {[$inst getName] in $synchronizers} continue
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        if {[regexp {^SDFH} $master]} { lappend swapped $inst; continue }
        lappend plain "[$inst getName] ($master)"
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} { stage_fail "no scan twin for $master" }
    # swapMaster refuses a twin with more pins, so the flop is made anew under its name
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    lappend swapped $inst
}
if {[llength $plain]} {
    stage_fail "[llength $plain] flops have no scan twin, such as [lrange $plain 0 4]"
}
puts "scan flops [llength $swapped], synchronizers [llength $synchronizers]"
global_connect

# first placement, for the order of the chains
assign_regions $block
global_placement -density $place_density

# a net that nothing reads goes, with drivers that then drive nothing
proc remove_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} return
        set driver [$iterm getInst]
    }
    set inputs {}
    if {$driver ne ""} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
        }
        odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    foreach input $inputs { remove_dangling $input }
}

# flops by the clock port behind their clock pin
proc clock_root {net} {
    for {set depth 0} {$depth < 16} {incr depth} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return "" }
        set next ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" || \
                [$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "" || $next eq "NULL"} { return "" }
        set net $next
    }
    return ""
}

set dbu [$block getDbUnitsPerMicron]
set flops {}
foreach inst $swapped {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $chains $root]} { stage_fail "[$inst getName] is clocked from '$root', which has no chain" }
    lassign [$inst getLocation] x y
    dict lappend flops $root [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# chains of one clock: strips of equal count from west to east, each a snake from south to north
set band 3.0
dict for {clock numbers} $chains {
    if {![dict exists $flops $clock]} { stage_fail "no flop is clocked from $clock" }
    set clock_flops [dict get $flops $clock]
    set by_x [lsort -real -index 1 $clock_flops]

    # a chain with a region takes that region's flops, so no chain crosses a partition
    set by_region {}
    foreach flop $by_x {
        set group [[lindex $flop 0] getGroup]
        dict lappend by_region [expr {$group eq "NULL" ? "" : [$group getName]}] $flop
    }
    foreach chain $numbers {
        set index [lsearch -exact $numbers $chain]
        if {[info exists chain_regions] && [dict exists $chain_regions $chain]} {
            set region [dict get $chain_regions $chain]
            set strip [expr {[dict exists $by_region $region] ? [dict get $by_region $region] : {}}]
            if {$region eq [lindex [dict values $chain_regions] 0] && [dict exists $by_region ""]} {
                lappend strip {*}[dict get $by_region ""]
            }
            if {![llength $strip]} { stage_fail "chain $chain has no flop in $region" }
        } else {
            set first [expr {$index * [llength $by_x] / [llength $numbers]}]
            set last [expr {($index + 1) * [llength $by_x] / [llength $numbers] - 1}]
            set strip [lrange $by_x $first $last]
        }
        set keyed {}
        foreach flop $strip {
            lassign $flop inst x y
            set row [expr {int($y / $band)}]
            set along [expr {$row % 2 ? -$x : $x}]
            lappend keyed [list $inst $row $along]
        }
        set order [lsort -integer -index 1 [lsort -real -index 2 $keyed]]

        set previous [port_net $block scan_in\[$chain\]]
        foreach item $order {
            set inst [lindex $item 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_chain${chain}_[llength $keyed]_[$inst getId]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # the port leaves its tie and takes the chain's end
        set bterm [$block findBTerm scan_out\[$chain\]]
        set old [$bterm getNet]
        $bterm disconnect
        $bterm connect $previous
        set chain_length($chain) [llength $order]
        if {$old ne "NULL"} {
            remove_dangling $old
        }
    }
}

puts "chains: [lmap chain [lsort -integer [array names chain_length]] {set chain_length($chain)}]"
write_stage scan
