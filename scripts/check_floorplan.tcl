set level $::env(LEVEL)
source flow/defaults.tcl
source $::env(CFG)

# scan: flops on a chain of clk, 1.2 times the mean of the block's 23 chains (56,304 flops)
set scan_chain_limit 2937
read_db $::env(PLACED)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set faults {}
proc fault {text} {
    lappend ::faults $text
    puts "FAIL $text"
}
proc um {value} { expr {$value / $::dbu} }

# utilization of the floorplan, cells and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
set swap_area 0.0
set spare_area 0.0
set cells 0
set slvt 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {![info exists partition_cells] || [$master getName] ni $partition_cells} { lappend macros $inst }
        continue
    }
    if {[string match TAPCELL* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match $spare_prefix* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        continue
    }
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    if {[regexp {^SDFHx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
        set plain [[ord::get_db] findMaster DFFHQNx${drive}_ASAP7_75t_$flavour]
        set swap_area [expr {$swap_area + $area - [um [$plain getWidth]] * [um [$plain getHeight]]}]
    }
}
set placed_utilization [expr {($cell_area + $macro_area) / $core_area}]

# The placed layout must stay near the floorplan's target, which the scan swap, the spare cells
# and the placement repair then exceed. The swap is measured here, as the SDFH flops' area over
# their DFFHQN twins: 0.097 of the core in the level engine and 0.033 in the slice at release
# 1.2. The spare cells are measured too. The rest, mostly repair's buffers and inverters, came
# to 0.027 and 0.005, against an allowance of 0.04. The tree and hold buffers come later, so the
# window holds at placement only.
set placement_allowance 0.04
if {[info exists utilization] && $::env(STAGE) eq "place"} {
    set swap_growth [expr {$swap_area / $core_area}]
    set spare_growth [expr {$spare_area / $core_area}]
    set placement_growth [expr {$placed_utilization - $utilization - $swap_growth - $spare_growth}]
    puts [format "utilization %.3f placed: target %.2f at the floorplan, scan swap %+.3f, spare cells %+.3f, placement %+.3f of %.2f allowed" \
        $placed_utilization $utilization $swap_growth $spare_growth $placement_growth $placement_allowance]
    if {$placed_utilization < $utilization - 0.02} {
        fault [format "placed utilization %.3f is under the target %.2f" $placed_utilization $utilization]
    }
    if {$placement_growth > $placement_allowance} {
        fault [format "placed utilization %.3f is over the target %.2f, the scan swap %.3f, the spare cells %.3f and the allowance %.2f" \
            $placed_utilization $utilization $swap_growth $spare_growth $placement_allowance]
    }
}
puts [format "spare cells %.1f um2, %.2f%% of the cell area" $spare_area [expr {100 * $spare_area / $cell_area}]]

# threshold flavours
set share [expr {$cells ? double($slvt) / $cells : 0}]
puts [format "slvt %d of %d cells (%.1f%%)" $slvt $cells [expr {100 * $share}]]
if {$share > 0.28} { fault "slvt share [format %.3f $share] over 0.28" }

# macros: fixed, pins toward open rows, rows cut by the halo
set pin_side {R0 left MY right MX left R180 right}
foreach inst $macros {
    set box [$inst getBBox]
    set orientation [$inst getOrient]
    if {![dict exists $pin_side $orientation]} {
        fault "[$inst getName] stands $orientation"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { fault "[$inst getName] is not fixed" }
    set side [dict get $pin_side $orientation]
    set open [expr {$side eq "left" ? [um [expr {[$box xMin] - [$core xMin]}]] : [um [expr {[$core xMax] - [$box xMax]}]]}]
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} continue
        if {$side eq "left" && [$other_box xMax] <= [$box xMin]} {
            set open [expr {min($open, [um [expr {[$box xMin] - [$other_box xMax]}]])}]
        }
        if {$side eq "right" && [$other_box xMin] >= [$box xMax]} {
            set open [expr {min($open, [um [expr {[$other_box xMin] - [$box xMax]}]])}]
        }
    }
    if {$open < 2 * $macro_halo + 5.0} {
        fault "[$inst getName] faces a wall: [format %.1f $open] um of rows on its pin side"
    }
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMax] <= [$box xMin] - $macro_halo * $dbu || [$row_box xMin] >= [$box xMax] + $macro_halo * $dbu} continue
        if {[$row_box yMax] <= [$box yMin] - $macro_halo * $dbu || [$row_box yMin] >= [$box yMax] + $macro_halo * $dbu} continue
        fault "row [$row getName] lies in the halo of [$inst getName]"
    }
}

# every row piece has a tap
set taps {}
foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        dict lappend taps $y $x
    }
}
set bare 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set found 0
    if {[dict exists $taps [$row_box yMin]]} {
        foreach x [dict get $taps [$row_box yMin]] {
            if {$x >= [$row_box xMin] && $x < [$row_box xMax]} { set found 1; break }
        }
    }
    if {!$found} { incr bare }
}
if {$bare} { fault "$bare rows have no tap" }

# pins by side and layer
set die [$block getDieArea]
foreach group $pin_groups {
    lassign $group edge first last patterns
    set layers [expr {$edge in {top bottom} ? $pin_layer_vertical : $pin_layer_horizontal}]
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set hit 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} { set hit 1 }
        }
        if {!$hit} continue
        foreach pin [$bterm getBPins] {
            foreach shape [$pin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                set on_edge [dict get {top yMax bottom yMin left xMin right xMax} $edge]
                if {$edge in {top right} && [$shape $on_edge] != [$die $on_edge] || $edge in {bottom left} && [$shape $on_edge] != [$die $on_edge]} {
                    fault "pin $name is not on the $edge edge"
                }
                if {$layer ni $layers} { fault "pin $name is on $layer, not $layers" }
            }
        }
    }
}

# pins by the plan: each at its place, edge and layer, in the plan's order
source flow/pin_plan.tcl
source flow/$level.pins.tcl
if {[catch {plan_pins $block $pin_plan} planned]} {
    fault $planned
    set planned {}
}
array set planned_ports {}
set misplaced 0
foreach pin $planned {
    lassign $pin port edge layer position
    set planned_ports($port) 1
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        fault "planned port $port does not exist"
        continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] { lappend boxes {*}[$bpin getBoxes] }
    if {[llength $boxes] != 1} {
        fault "port $port has [llength $boxes] pin shapes"
        continue
    }
    set shape [lindex $boxes 0]
    set axis [plan_axis $edge]
    set centre [expr {([$shape ${axis}Min] + [$shape ${axis}Max]) / 2.0 / $dbu}]
    set on_edge [dict get {top yMax bottom yMin left xMin right xMax} $edge]
    set actual_layer [[$shape getTechLayer] getName]
    if {abs($centre - $position) > 0.0005 || [$shape $on_edge] != [$die $on_edge] || $actual_layer ne $layer} {
        incr misplaced
        if {$misplaced <= 10} {
            fault [format "pin %s on %s at %.3f um, planned on %s at %.3f um of the %s edge" $port $actual_layer $centre $layer $position $edge]
        }
    }
}
if {$misplaced > 10} { fault "[expr {$misplaced - 10}] more pins away from their planned places" }
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![info exists planned_ports([$bterm getName])]} { fault "port [$bterm getName] is not in the pin plan" }
}
puts "pin plan: [llength $planned] pins checked, $misplaced away from their places"

# die, core and every pin against the release's committed outline
proc box_of {rect} { list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax] }
proc microns_of {values} { join [lmap value $values {format %.3f [um $value]}] " " }
set outline_file flow/$level.outline.tcl
if {![file exists $outline_file]} {
    fault "no outline $outline_file"
} else {
    source $outline_file
    foreach {name rect reference} [list die $die $outline_die core $core $outline_core] {
        if {[box_of $rect] ne [lmap value $reference {expr {round($value * $dbu)}}]} {
            fault "$name ([microns_of [box_of $rect]]) differs from the outline ([join [lmap value $reference {format %.3f $value}] " "])"
        }
    }
    set away 0
    array set outline_ports {}
    foreach pin $outline_pins {
        lassign $pin port layer edge
        set box [lrange $pin 3 end]
        set outline_ports($port) 1
        set bterm [$block findBTerm $port]
        set shapes {}
        if {$bterm ne "NULL"} {
            foreach bpin [$bterm getBPins] { lappend shapes {*}[$bpin getBoxes] }
        }
        if {[llength $shapes] == 1} {
            set shape [lindex $shapes 0]
            set actual "is on [[$shape getTechLayer] getName] ([microns_of [box_of $shape]])"
            if {"$layer [lmap value $box {expr {round($value * $dbu)}}]" eq "[[$shape getTechLayer] getName] [box_of $shape]"} continue
        } elseif {$bterm eq "NULL"} {
            set actual "is missing"
        } else {
            set actual "has [llength $shapes] shapes"
        }
        incr away
        if {$away <= 10} {
            fault "pin $port $actual, the outline has it on $layer ([join [lmap value $box {format %.3f $value}] " "]) at the $edge edge"
        }
    }
    if {$away > 10} { fault "[expr {$away - 10}] more pins away from the outline" }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND} || [info exists outline_ports([$bterm getName])]} continue
        incr away
        fault "port [$bterm getName] is not in the outline"
    }
    puts "outline: die, core and [llength $outline_pins] pins checked, $away pins away from it"
}

# routing layers and supply pins
set highest 0
# layer limits of the level's locked limits
set file [open signoff/$level.limits.toml]
set limits [read $file]
close $file
if {![regexp {top_layer = "(\w+)"} $limits -> top_layer] || ![regexp {top_supply_layer = "(\w+)"} $limits -> supply_layer]} {
    fault "no layer limits in signoff/$level.limits.toml"
}
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach shape [$pin getBoxes] {
            set routing [[$shape getTechLayer] getRoutingLevel]
            if {$routing > $top_level} { fault "pin [$bterm getName] is above $top_layer" }
        }
    }
}
set supply_level [[[[ord::get_db] getTech] findLayer $supply_layer] getRoutingLevel]
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $supply_level} { fault "supply wire of [$net getName] above $supply_layer" }
        }
    }
}

# scan chains from scan_in to scan_out, through buffers and inverters that repair added; at the
# top a port may lead into a partition's scan pin instead
proc chain_step {net port} {
    set nets [list $net]
    for {set depth 0} {$depth < 200 && [llength $nets]} {incr depth} {
        set further {}
        foreach net $nets {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} { return [list "" $port] }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set pin [[$iterm getMTerm] getName]
                if {$pin eq "SI"} { return [list $inst ""] }
                if {[[$inst getMaster] isBlock] && [string match scan_in* $pin]} { return [list "" "[$inst getName]/$pin"] }
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]} {
                    lappend further [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $further
    }
    return {"" ""}
}

# clock port behind a clock pin, through the tree and the clock gates
set clock_ports {}
proc clock_port {net} {
    if {$net eq "NULL"} { return "" }
    if {[dict exists $::clock_ports $net]} { return [dict get $::clock_ports $net] }
    dict set ::clock_ports $net ""
    set port ""
    foreach bterm [$net getBTerms] { set port [$bterm getName] }
    if {$port eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach input {CLK A} {
                set pin [[$iterm getInst] findITerm $input]
                if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                    set port [clock_port [$pin getNet]]
                    break
                }
            }
        }
    }
    dict set ::clock_ports $net $port
    return $port
}

set on_chain {}
set lengths {}
set chain_lengths {}
set whole {}
dict for {clock numbers} $chains {
    dict set whole $clock 0
    foreach chain $numbers {
        set bterm [$block findBTerm scan_in\[$chain\]]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            fault "scan_in\[$chain\] is missing"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set end ""
        set roots {}
        while {1} {
            lassign [chain_step $net "scan_out\[$chain\]"] next end
            if {$next eq "" || $end ne ""} break
            incr length
            dict set on_chain [$next getName] $chain
            dict set roots [clock_port [[$next findITerm CLK] getNet]] 1
            set net [[$next findITerm QN] getNet]
            if {$net eq "NULL"} break
        }
        dict lappend lengths $clock $length
        dict set chain_lengths $chain $length
        if {$end ne "scan_out\[$chain\]"} {
            fault "chain $chain does not reach scan_out\[$chain\], it stops at [expr {$end ne "" ? $end : "net [$net getName]"}]"
        } elseif {[dict size $roots] && [dict keys $roots] ne [list $clock]} {
            fault "chain $chain is planned on $clock but holds flops clocked from [join [lmap root [dict keys $roots] {expr {$root eq "" ? "no port" : $root}}] {, }]"
        } else {
            dict incr whole $clock
        }
    }
}
set flops 0
set spare_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        # a spare flop is on no chain while its clock is still tied; an ECO that clocks it must
        # also put it on a chain
        set clock_net [[$inst findITerm CLK] getNet]
        if {[string match $spare_prefix* [$inst getName]] && ![dict exists $on_chain [$inst getName]] &&
            $clock_net ne "NULL" && [string match $spare_prefix*_tie [$clock_net getName]]} {
            incr spare_flops
            continue
        }
        incr flops
        if {![dict exists $on_chain [$inst getName]]} { fault "[$inst getName] is on no chain" }
    } elseif {[string match DFF* $master]} {
        set exempt 0
        foreach pattern $synchronizer_patterns {
            if {[string match $pattern [$inst getName]]} { set exempt 1 }
        }
        if {!$exempt} { fault "[$inst getName] is no scan flop" }
    }
}

# chain count against the plan and the ports, and the length limit on clk. Placed chains are
# cut by count; from the tree on they are cut along whole leaf clusters, so they may differ by one
set chain_spread [expr {$::env(STAGE) eq "place" ? 1 : $clock_cluster_size}]
dict for {clock numbers} $chains {
    set clock_lengths [expr {[dict exists $lengths $clock] ? [dict get $lengths $clock] : {}}]
    set longest [expr {[llength $clock_lengths] ? [tcl::mathfunc::max {*}$clock_lengths] : 0}]
    set line "chains on $clock: [dict get $whole $clock] of [llength $numbers] planned, lengths $clock_lengths, longest $longest"
    if {$clock eq "clk"} { append line " of at most $scan_chain_limit" }
    puts $line
    if {[dict get $whole $clock] != [llength $numbers]} {
        fault "[dict get $whole $clock] whole chains on $clock, [llength $numbers] planned"
    }
    if {$clock eq "clk"} {
        foreach chain $numbers {
            if {[dict exists $chain_lengths $chain] && [dict get $chain_lengths $chain] > $scan_chain_limit} {
                fault "chain $chain on clk holds [dict get $chain_lengths $chain] flops, over the limit of $scan_chain_limit"
            }
        }
    }
    # chains cut by region follow their regions' flop counts
    if {[info exists chain_regions] || ![llength $clock_lengths]} continue
    if {$longest - [tcl::mathfunc::min {*}$clock_lengths] > $chain_spread} {
        fault "chains on $clock are unbalanced: $clock_lengths"
    }
}

# every scan_in port starts a planned chain or, at the top, a partition's chain
set planned [concat {*}[dict values $chains]]
set ports 0
set into_partitions 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain]} continue
    incr ports
    if {$chain in $planned} continue
    set end ""
    if {[$bterm getNet] ne "NULL"} { lassign [chain_step [$bterm getNet] ""] next end }
    if {[string match */scan_in* $end]} {
        incr into_partitions
    } else {
        fault "scan_in\[$chain\] is in no plan and reaches no partition"
    }
}
puts "scan ports: $ports scan_in, [llength $planned] planned chains, $into_partitions into partitions"
if {$ports != [llength $planned] + $into_partitions} {
    fault "$ports scan_in ports for [llength $planned] planned chains and $into_partitions partition chains"
}
puts "scan flops $flops"
puts "spare flops on no chain $spare_flops"

# top: channels and strips between the partitions, own cells inside their fences
if {[info exists partition_places]} {
    proc microns_box {inst} {
        set box [[[ord::get_db_block] findInst $inst] getBBox]
        lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}
    }
    foreach name [dict keys $partition_places] { set place($name) [microns_box $name] }
    set die_box [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}]
    proc left {name} { lindex $::place($name) 0 }
    proc bottom {name} { lindex $::place($name) 1 }
    proc right {name} { lindex $::place($name) 2 }
    proc top {name} { lindex $::place($name) 3 }
    lassign $die_box die_x0 die_y0 die_x1 die_y1
    set widths [list \
        "west channel, north" [expr {[left u_level] - [right u_slice0]}] \
        "west channel, south" [expr {[left u_level] - [right u_slice1]}] \
        "east channel, north" [expr {[left u_slice3] - [right u_level]}] \
        "east channel, south" [expr {[left u_slice2] - [right u_level]}] \
        "west middle channel" [expr {[bottom u_slice0] - [top u_slice1]}] \
        "east middle channel" [expr {[bottom u_slice3] - [top u_slice2]}] \
        "west band" [expr {min([left u_slice0], [left u_slice1]) - $die_x0}] \
        "east band" [expr {$die_x1 - max([right u_slice2], [right u_slice3])}] \
        "south band" [expr {min([bottom u_slice1], [bottom u_level], [bottom u_slice2]) - $die_y0}] \
        "north band" [expr {$die_y1 - max([top u_slice0], [top u_slice3])}]]
    foreach {name width} $widths {
        puts [format "%s %.2f um" $name $width]
        if {$width > $strip_limit} { fault [format "%s is %.2f um, over %.1f" $name $width $strip_limit] }
        if {$width <= 0} { fault "$name is closed" }
    }
    puts [format "top region above the level engine %.2f um" [expr {$die_y1 - [top u_level]}]]

    # outline against the goals of the locked limits
    set die_width [expr {$die_x1 - $die_x0}]
    set die_height [expr {$die_y1 - $die_y0}]
    set aspect [expr {$die_width / $die_height}]
    puts [format "die %.2f x %.2f um, %.1f um2, aspect %.3f" $die_width $die_height [expr {$die_width * $die_height}] $aspect]
    set goals {}
    foreach goal [lrange [split $limits "\["] 1 end] {
        if {[regexp {figure = "(\w+)"} $goal -> figure]} {
            foreach bound {min max} {
                if {[regexp "\n$bound = (\[0-9.\]+)" $goal -> value]} { dict set goals $figure $bound $value }
            }
        }
    }
    foreach {figure value} [list die_area_um2 [expr {$die_width * $die_height}] outline_aspect $aspect] {
        if {![dict exists $goals $figure]} {
            fault "no goal for $figure in signoff/$level.limits.toml"
            continue
        }
        if {[dict exists $goals $figure min] && $value < [dict get $goals $figure min]} { fault [format "%s %.3f under %s" $figure $value [dict get $goals $figure min]] }
        if {[dict exists $goals $figure max] && $value > [dict get $goals $figure max]} { fault [format "%s %.3f over %s" $figure $value [dict get $goals $figure max]] }
    }

    # every port but the clocks meets one buffer, in the band along its edge
    set band [expr {$core_margin + $band_depth}]
    set buffered 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $unbuffered_ports} continue
        set net [$bterm getNet]
        set cells [expr {$net eq "NULL" ? {} : [lmap iterm [$net getITerms] {$iterm getInst}]}]
        if {[llength $cells] != 1 || ![string match BUF* [[[lindex $cells 0] getMaster] getName]]} {
            fault "port $name meets [llength $cells] cells, not one buffer"
            continue
        }
        set cell [[lindex $cells 0] getBBox]
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set depth [expr {$pin_y >= $die_y1 - 1 ? $die_y1 - [um [$cell yMin]] : $pin_y <= $die_y0 + 1 ? [um [$cell yMax]] - $die_y0 \
            : $pin_x <= $die_x0 + 1 ? [um [$cell xMax]] - $die_x0 : $die_x1 - [um [$cell xMin]]}]
        if {$depth > $band} { fault [format "buffer of port %s stands %.2f um from its edge, outside the band" $name $depth] }
        incr buffered
    }
    puts "$buffered ports with their buffers in the bands"

    foreach {name patterns} $regions {
        set region [$block findRegion $name]
        if {$region eq "NULL"} {
            fault "region $name is missing"
            continue
        }
        set box [lindex [$region getBoundaries] 0]
        set count 0
        foreach inst [[lindex [$region getGroups] 0] getInsts] {
            incr count
            set cell [$inst getBBox]
            if {[$cell xMin] < [$box xMin] || [$cell xMax] > [$box xMax] || [$cell yMin] < [$box yMin] || [$cell yMax] > [$box yMax]} {
                fault "[$inst getName] leaves $name"
            }
        }
        set named 0
        foreach inst [$block getInsts] {
            foreach pattern $patterns {
                if {[string match $pattern [$inst getName]]} {
                    incr named
                    set group [$inst getGroup]
                    if {$group eq "NULL" || [$group getName] ne $name} { fault "[$inst getName] is outside $name" }
                    break
                }
            }
        }
        puts "$name: $count cells, $named of them by name"
    }
    set free 0
    foreach inst [$block getInsts] {
        if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] eq "CORE"} { incr free }
    }
    puts "outside the fences: $free cells"
}

if {[llength $faults]} {
    puts "check_floorplan $level: [llength $faults] faults"
    exit 1
}
puts "check_floorplan $level: pass"
