source flow/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::dbu)} }

foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $::env(SITE)]
    if {$site_master ne "NULL"} break
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]

# partitions and the own area of each region
set partitions {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    if {![dict exists $partition_places [$inst getName]]} { stage_fail "partition [$inst getName] has no place" }
    dict set partitions [$inst getName] $inst
    set size([$master getName]) [list [microns [$master getWidth]] [microns [$master getHeight]]]
}
array set own_area {}
foreach {name patterns} $regions { set own_area($name) 0.0 }
set free_area 0.0
set members [region_members $block]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[dict exists $members [$inst getName]]} {
        set name [dict get $members [$inst getName]]
        set own_area($name) [expr {$own_area($name) + $area}]
    } else {
        set free_area [expr {$free_area + $area}]
    }
}
lassign $size(hmp_slice) slice_width slice_height
lassign $size(hmp_level_engine) engine_width engine_height

# the abstracts must keep the partitions' committed outlines, on which the top's outline rests
foreach cell $partition_cells {
    set outline_file flow/$cell.outline.tcl
    if {![file exists $outline_file]} continue
    set reader [interp create]
    $reader eval [list source $outline_file]
    lassign [$reader eval {set outline_die}] x0 y0 x1 y1
    interp delete $reader
    lassign $size($cell) width height
    if {abs($width - ($x1 - $x0)) > 0.0005 || abs($height - ($y1 - $y0)) > 0.0005} {
        stage_fail [format "the abstract of %s is %.3f x %.3f um, its outline %.3f x %.3f um" $cell $width $height [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
}

# outline: slice columns at the east and west edges, the middle column between them with the
# level engine at its south end and the top's region above it; two sites and two rows spare
# for the partitions to snap to the tracks. The committed outline holds these figures of the
# release, and a top without one derives them anew.
set edge_room [expr {$core_margin + $band_depth}]
set outline_file flow/$level.outline.tcl
if {[file exists $outline_file]} {
    source $outline_file
    puts "outline from $outline_file"
    lassign $outline_die die_x0 die_y0 die_width die_height
    initialize_floorplan -site $::env(SITE) -die_area $outline_die -core_area $outline_core
    set first_row [lindex [$block getRows] 0]
    if {[llength [$block getRows]] != $outline_rows || [$first_row getSiteCount] != $outline_sites} {
        stage_fail "[llength [$block getRows]] rows of [$first_row getSiteCount] sites, the outline has $outline_rows of $outline_sites"
    }
} else {
    set die_width [expr {2 * ($edge_room + $slice_width + $channel_width) + $engine_width + 2 * $site_width}]
    set die_height [expr {2 * ($edge_room + $slice_height) + $channel_height + 2 * $row_height}]
    initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
}
source $::env(TRACKS_SCRIPT)
align_tracks
puts [format "die %.2f x %.2f um, %.0f um2, aspect %.3f" $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {$die_width / $die_height}]]

# partitions
set south_y $edge_room
set north_y [expr {$south_y + $slice_height + $channel_height}]
set column_x(west) $edge_room
set column_x(middle) [expr {$edge_room + $slice_width + $channel_width}]
set column_x(east) [expr {$die_width - $edge_room - $slice_width}]
dict for {name inst} $partitions {
    lassign [dict get $partition_places $name] row column orientation
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list $column_x($column) $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
check_macros $block

# The partitions' views open their pin layers 0.6 um deep in front of the pins, where their own
# wires behind the pins are hidden. Routes of the bus and the lanes that ran into the slices'
# north-edge bands touched them (four shorts in the top's LVS, one more at u_slice1 with the north
# slices guarded), so those bands are blocked but for the pins' own 0.1 um at the edge.
foreach name $guarded_partitions {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set spans {}
    foreach iterm [$inst getITerms] {
        set pin [$iterm getBBox]
        if {[$pin yMax] < [$box yMax]} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set layer [[$geometry getTechLayer] getName]
                if {$layer ni $guarded_layers} continue
                if {![dict exists $spans $layer]} { dict set spans $layer [list [$pin xMin] [$pin xMax]] }
                lassign [dict get $spans $layer] low high
                dict set spans $layer [list [expr {min($low, [$pin xMin])}] [expr {max($high, [$pin xMax])}]]
            }
        }
    }
    set margin [expr {round($pin_access_margin * $dbu)}]
    dict for {layer span} $spans {
        lassign $span low high
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [expr {$low - $margin}] \
            [expr {[$box yMax] - round($pin_access_depth * $dbu)}] [expr {$high + $margin}] [expr {[$box yMax] - round($guard_keep * $dbu)}]
        puts [format "%s: %s band behind the north-edge pins blocked" $name $layer]
    }
}

tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# the top's region: the middle column above the level engine, up to the north band, in
# fences from west to east by their share of the own logic
proc box_of {name} { [[ord::get_db_block] findInst $name] getBBox }
set engine_box [box_of u_level]
set region_x0 [microns [$engine_box xMin]]
set region_x1 [microns [$engine_box xMax]]
set region_y0 [expr {[microns [$engine_box yMax]] + $partition_halo}]
set region_y1 [expr {$die_height - $edge_room}]
set region_height [expr {$region_y1 - $region_y0}]
puts [format "top region %.2f x %.2f um" [expr {$region_x1 - $region_x0}] $region_height]

set end_width [expr {max($end_least_width, ceil(max($own_area(west_end), $own_area(east_end)) / $region_utilization / $region_height / $site_width) * $site_width)}]
set fence(west_end) [list $region_x0 $region_y0 [expr {$region_x0 + $end_width}] $region_y1]
set fence(centre) [list [expr {$region_x0 + $end_width}] $region_y0 [expr {$region_x1 - $end_width}] $region_y1]
set fence(east_end) [list [expr {$region_x1 - $end_width}] $region_y0 $region_x1 $region_y1]
foreach {name patterns} $regions {
    lassign $fence($name) x0 y0 x1 y1
    puts [format "%s: logic %.1f um2 in %.2f x %.2f um" $name $own_area($name) [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}[lmap value $fence($name) {expr {round($value * $dbu)}}]
    odb::dbGroup_create $region $name
}
assign_regions $block
puts [format "logic outside the fences %.1f um2" $free_area]

# pins by the top's plan, beside or above the partition pins that take them
source flow/pin_plan.tcl
source flow/$level.pins.tcl
if {[catch {place_plan $block $pin_plan} message]} { stage_fail $message }

# port buffers; the scan ports get theirs once the chains are stitched
source flow/port_buffers.tcl
buffer_ports_in_bands $block [concat $unbuffered_ports $late_buffered_ports]

write_stage floorplan
