# spare cells: clusters on a grid over the standard-cell rows, placed after global placement and
# fixed there, so that legalization moves the design's cells around them

set spare_suffix [regsub {^TAPCELL} $::env(TAP_CELL) {}]
set spare_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc spare_dbu {value} { expr {round($value * $::spare_dbu)} }

# fixed objects that a cluster must not cover: macros with their halos and clearance, fixed cells
# and blockages
proc spare_obstacles {block} {
    set boxes {}
    set clearance [expr {[info exists ::spare_macro_clearance] ? [spare_dbu $::spare_macro_clearance] : 0}]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        set margin [expr {[[$inst getMaster] isBlock] ? $clearance : 0}]
        if {$halo ne "NULL"} {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin] - $margin}] [expr {[$box yMin] - [$halo yMin] - $margin}] \
                [expr {[$box xMax] + [$halo xMax] + $margin}] [expr {[$box yMax] + [$halo yMax] + $margin}]]
        } else {
            lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return $boxes
}

proc spare_overlaps {box boxes} {
    lassign $box x0 y0 x1 y1
    foreach other $boxes {
        lassign $other a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} { return 1 }
    }
    return 0
}

# the cluster's cells, packed into rows of at most spare_row_width
proc spare_layout {} {
    set rows {}
    set row {}
    set width 0
    foreach {kind master count} $::spare_mix {
        set cell [[ord::get_db] findMaster $master$::spare_suffix]
        if {$cell eq "NULL"} { stage_fail "spare master $master$::spare_suffix is not in the libraries" }
        for {set index 0} {$index < $count} {incr index} {
            set cell_width [$cell getWidth]
            if {[llength $row] && $width + $cell_width > [spare_dbu $::spare_row_width]} {
                lappend rows [list $width $row]
                set row {}
                set width 0
            }
            lappend row [list ${kind}_$index $cell $width]
            incr width $cell_width
        }
    }
    lappend rows [list $width $row]
    return $rows
}

# placed cell area in bins of ten rows, from global placement
proc spare_density_map {block} {
    set bin [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
    set map [dict create bin $bin]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set key [list [expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]]
        dict set map $key [expr {([dict exists $map $key] ? [dict get $map $key] : 0) + double([$box dx]) * [$box dy]}]
    }
    return $map
}

# share of the bins around a box that placed cells cover
proc spare_density {map box} {
    set bin [dict get $map bin]
    lassign $box x0 y0 x1 y1
    set area 0.0
    set bins 0
    for {set i [expr {$x0 / $bin - 1}]} {$i <= $x1 / $bin + 1} {incr i} {
        for {set j [expr {$y0 / $bin - 1}]} {$j <= $y1 / $bin + 1} {incr j} {
            incr bins
            if {[dict exists $map [list $i $j]]} { set area [expr {$area + [dict get $map [list $i $j]]}] }
        }
    }
    return [expr {min(1.0, $area / ($bins * double($bin) * $bin))}]
}

# the best free place near a point: rows of the site, by distance plus a cost for the density of
# placed cells around, inside a box
proc spare_place {block layout x y inside obstacles density_map} {
    set core [$block getCoreArea]
    set width [tcl::mathfunc::max {*}[lmap entry $layout {lindex $entry 0}]]
    set height_rows [llength $layout]
    set rows {}
    foreach row [$block getRows] {
        if {[[$row getSite] getName] ne $::env(SITE)} continue
        lappend rows $row
    }
    set row_height [[[lindex $rows 0] getSite] getHeight]
    set site_width [[[lindex $rows 0] getSite] getWidth]
    set row_by_y {}
    foreach row $rows {
        dict lappend row_by_y [lindex [$row getOrigin] 1] $row
    }
    set candidates {}
    foreach row $rows {
        lassign [$row getOrigin] row_x row_y
        set box [$row getBBox]
        set step [expr {round(double($x - $row_x) / $site_width)}]
        foreach shift {0 -1 1 -2 2 -4 4 -8 8 -16 16 -32 32 -64 64 -128 128 -256 256} {
            set left [expr {$row_x + ($step + $shift * 5) * $site_width}]
            set distance [expr {abs($left + $width / 2 - $x) + abs($row_y + $height_rows * $row_height / 2 - $y)}]
            lappend candidates [list $distance $row $left]
        }
    }
    set weight [expr {[info exists ::spare_density_weight] ? [spare_dbu $::spare_density_weight] : 0}]
    set best {}
    set best_cost 0
    foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate distance row left
        if {[llength $best] && $distance >= $best_cost} break
        set bottom [lindex [$row getOrigin] 1]
        set box [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height_rows * $row_height}]]
        lassign $box x0 y0 x1 y1
        lassign $inside i0 j0 i1 j1
        if {$x0 < $i0 || $y0 < $j0 || $x1 > $i1 || $y1 > $j1} continue
        # every row of the cluster must exist and cover it
        set rows_ok 1
        for {set index 0} {$index < $height_rows} {incr index} {
            set y_row [expr {$bottom + $index * $row_height}]
            set covered 0
            if {[dict exists $row_by_y $y_row]} {
                foreach candidate_row [dict get $row_by_y $y_row] {
                    set row_box [$candidate_row getBBox]
                    if {$x0 >= [$row_box xMin] && $x1 <= [$row_box xMax]} { set covered 1 }
                }
            }
            if {!$covered} { set rows_ok 0; break }
        }
        if {!$rows_ok} continue
        if {[spare_overlaps $box $obstacles]} continue
        set cost [expr {$distance + ($weight ? $weight * [spare_density $density_map $box] : 0)}]
        if {![llength $best] || $cost < $best_cost} {
            set best [list $box $row_by_y $row_height]
            set best_cost $cost
        }
        if {!$weight} break
    }
    return $best
}

# one cluster: cells in rows from the box's lower left, the tie cell driving every input, gates
# dont_touch, flops free with their clocks tied
proc spare_cluster {block name layout place group} {
    lassign $place box row_by_y row_height
    lassign $box x0 y0
    set tie_net [odb::dbNet_create $block ${name}_tie]
    set placed {}
    set row_index 0
    foreach entry $layout {
        lassign $entry width cells
        set y [expr {$y0 + $row_index * $row_height}]
        set orient [[lindex [dict get $row_by_y $y] 0] getOrient]
        foreach cell $cells {
            lassign $cell cell_name master offset
            set inst [odb::dbInst_create $block $master ${name}_$cell_name]
            $inst setOrient $orient
            $inst setLocation [expr {$x0 + $offset}] $y
            $inst setPlacementStatus FIRM
            lappend placed $inst
        }
        incr row_index
    }
    foreach inst $placed {
        set tie [string match ${name}_tie_* [$inst getName]]
        foreach iterm [$inst getITerms] {
            if {$tie ? [$iterm isOutputSignal] : [$iterm isInputSignal]} { $iterm connect $tie_net }
        }
        if {![[$inst getMaster] isSequential]} { $inst setDoNotTouch 1 }
        if {$group ne ""} { $group addInst $inst }
    }
    $tie_net setDoNotTouch 1
    return [llength $placed]
}

proc insert_spares {block} {
    set layout [spare_layout]
    set obstacles [spare_obstacles $block]
    set density_map [spare_density_map $block]
    set core [$block getCoreArea]
    set areas {}
    if {[info exists ::spare_regions]} {
        foreach region_name $::spare_regions {
            set region [$block findRegion $region_name]
            foreach box [$region getBoundaries] {
                lappend areas [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$block findGroup $region_name]
            }
        }
    } else {
        lappend areas [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] ""
    }

    # grid points at the pitch, centred in each area
    set points {}
    set pitch [spare_dbu $::spare_pitch]
    foreach {area group} $areas {
        lassign $area x0 y0 x1 y1
        set columns [expr {max(1, round(double($x1 - $x0) / $pitch))}]
        set lines [expr {max(1, round(double($y1 - $y0) / $pitch))}]
        set x_step [expr {($x1 - $x0) / double($columns)}]
        set y_step [expr {($y1 - $y0) / double($lines)}]
        for {set line 0} {$line < $lines} {incr line} {
            for {set column 0} {$column < $columns} {incr column} {
                lappend points [list [expr {round($x0 + ($column + 0.5) * $x_step)}] [expr {round($y0 + ($line + 0.5) * $y_step)}] $area $group]
            }
        }
    }

    # extra clusters at the centre of the cells that the plan names
    if {[info exists ::spare_beside]} {
        foreach {pattern count} $::spare_beside {
            set xs {}
            set ys {}
            foreach inst [$block getInsts] {
                if {![string match $pattern [$inst getName]]} continue
                lassign [$inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
            if {![llength $xs]} { stage_fail "no cell matches $pattern for its spare clusters" }
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set found 0
            foreach {area group} $areas {
                lassign $area x0 y0 x1 y1
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    for {set index 0} {$index < $count} {incr index} { lappend points [list $x $y $area $group] }
                    set found 1
                    break
                }
            }
            if {!$found} { stage_fail "the cells of $pattern lie outside every spare area" }
        }
    }

    set clusters 0
    set cells 0
    foreach point $points {
        lassign $point x y area group
        set place [spare_place $block $layout $x $y $area $obstacles $density_map]
        if {![llength $place]} { stage_fail "no free rows for a spare cluster near [expr {$x / double($::spare_dbu)}] [expr {$y / double($::spare_dbu)}]" }
        set name [format %sc%03d $::spare_prefix $clusters]
        incr cells [spare_cluster $block $name $layout $place $group]
        lappend obstacles [lindex $place 0]
        incr clusters
    }
    puts "spare cells: $clusters clusters, $cells cells, pitch $::spare_pitch um"
}
