# Port buffers: one for each port that is no clock, fixed on the free sites of the band rows
# nearest its pin before placement, so that no later step moves it over a partition. Repair may
# not resize them either, since a larger cell would overlap its fixed neighbours.

# free sites of the rows within the bands, from the cells that stand there
proc band_rows {block band_limit} {
    global row_used site_step
    set die [$block getDieArea]
    set placed_cells {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set cell [$inst getBBox]
        dict lappend placed_cells [$cell yMin] [list [$cell xMin] [$cell xMax]]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        set near_edge [expr {[$box yMin] < [$die yMin] + $band_limit || [$box yMax] > [$die yMax] - $band_limit \
            || [$box xMin] < [$die xMin] + $band_limit || [$box xMax] > [$die xMax] - $band_limit}]
        if {!$near_edge} continue
        set origin [$box xMin]
        set count [expr {([$box xMax] - $origin) / $site_step}]
        set used [lrepeat $count 0]
        if {[dict exists $placed_cells [$box yMin]]} {
            foreach span [dict get $placed_cells [$box yMin]] {
                lassign $span cell_x0 cell_x1
                if {$cell_x1 <= $origin || $cell_x0 >= [$box xMax]} continue
                set first [expr {max(0, ($cell_x0 - $origin) / $site_step)}]
                set last [expr {min($count, ($cell_x1 - $origin + $site_step - 1) / $site_step)}]
                for {set site $first} {$site < $last} {incr site} { lset used $site 1 }
            }
        }
        lappend rows [list [$box yMin] $origin $count [$row getOrient]]
        set row_used([$box yMin],$origin) $used
    }
    return $rows
}

# the nearest run of free sites to a point, over the rows of the band along one edge
proc band_site {rows die band_limit x y edge width} {
    global row_used site_step
    set best ""
    set best_distance ""
    foreach row $rows {
        lassign $row row_y origin count orient
        switch $edge {
            top { if {$row_y < [$die yMax] - $band_limit} continue }
            bottom { if {$row_y >= [$die yMin] + $band_limit} continue }
            left { if {$origin >= [$die xMin] + $band_limit} continue }
            right { if {$origin + $count * $site_step <= [$die xMax] - $band_limit} continue }
        }
        set used $row_used($row_y,$origin)
        set low [expr {$edge eq "right" ? max(0, ([$die xMax] - $band_limit - $origin + $site_step - 1) / $site_step) : 0}]
        set high [expr {$edge eq "left" ? min($count, ([$die xMin] + $band_limit - $origin) / $site_step) : $count}]
        set want [expr {int(round(double($x - $origin) / $site_step))}]
        set want [expr {min(max($want, $low), $high - $width)}]
        set found ""
        for {set reach 0} {$reach < $high - $low} {incr reach} {
            foreach start [list [expr {$want - $reach}] [expr {$want + $reach}]] {
                if {$start < $low || $start + $width > $high} continue
                if {[lsearch -exact [lrange $used $start [expr {$start + $width - 1}]] 1] < 0} {
                    set found $start
                    break
                }
            }
            if {$found ne ""} break
        }
        if {$found eq ""} continue
        set distance [expr {abs($origin + $found * $site_step - $x) + abs($row_y - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
            set best [list $row_y $origin $found $orient]
            set best_distance $distance
        }
    }
    return $best
}

proc buffer_ports_in_bands {block skipped {only {*}}} {
    global row_used site_step port_buffer strong_port_buffer strong_ports core_margin band_depth
    set dbu [$block getDbUnitsPerMicron]
    set site_step [[[lindex [$block getRows] 0] getSite] getWidth]
    set die [$block getDieArea]
    set band_limit [expr {round(($core_margin + $band_depth) * $dbu)}]
    set rows [band_rows $block $band_limit]

    set buffered 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
        set skip 0
        foreach pattern $skipped {
            if {[string match $pattern $name]} { set skip 1 }
        }
        set wanted 0
        foreach pattern $only {
            if {[string match $pattern $name]} { set wanted 1 }
        }
        if {$skip || !$wanted} continue

        set cell $port_buffer
        foreach pattern $strong_ports {
            if {[string match $pattern $name]} { set cell $strong_port_buffer }
        }
        set master [[ord::get_db] findMaster $cell]
        if {$master eq "NULL"} { stage_fail "no cell $cell" }
        set width [expr {int(round([$master getWidth] / double($site_step)))}]

        set pin_box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        set edge [expr {$y >= [$die yMax] - $dbu ? "top" : $y <= [$die yMin] + $dbu ? "bottom" : $x <= [$die xMin] + $dbu ? "left" : "right"}]
        set spot [band_site $rows $die $band_limit $x $y $edge $width]
        if {$spot eq ""} { stage_fail "no band site for the buffer of $name" }
        lassign $spot row_y origin start orient

        # the port keeps a net of its own name, which the parasitics and constraints use
        set cell_name port_buffer_[regsub -all {[][]} $name _]
        set buffer [odb::dbInst_create $block $master $cell_name]
        set net_name [$net getName]
        $net rename ${cell_name}net
        set port_net [odb::dbNet_create $block $net_name]
        $bterm connect $port_net
        if {[$bterm getIoType] eq "INPUT"} {
            [$buffer findITerm A] connect $port_net
            [$buffer findITerm Y] connect $net
        } else {
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $port_net
        }
        $buffer setOrient $orient
        $buffer setLocation [expr {$origin + $start * $site_step}] $row_y
        $buffer setPlacementStatus FIRM
        $buffer setDoNotTouch 1
        set used $row_used($row_y,$origin)
        for {set site $start} {$site < $start + $width} {incr site} { lset used $site 1 }
        set row_used($row_y,$origin) $used
        incr buffered
    }
    puts "$buffered port buffers in the bands"
}
