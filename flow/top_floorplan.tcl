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
proc snap {value step} { expr {ceil($value / $step - 1e-6) * $step} }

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
set row_span [expr {max($slice_height, $engine_height)}]

# widths: the north gap from its logic, the strips from what the south row leaves
set gap_need [snap [expr {$own_area(north_gap) / $gap_utilization / $row_span}] $site_width]
set strip_need [snap [expr {max($own_area(west_strip), $own_area(east_strip)) / $gap_utilization / $row_span}] $site_width]
set south_middle [expr {$engine_width + 2 * $channel_width}]
if {$south_middle < $gap_need + 2 * $strip_need} {
    set channel_width [snap [expr {($gap_need + 2 * $strip_need - $engine_width) / 2}] $site_width]
    set south_middle [expr {$engine_width + 2 * $channel_width}]
}

# the strip limit counts from the die edge, and the partition may snap one site outward
set snap_x [expr {2 * $site_width}]
set strip_room [expr {floor(($strip_limit - $core_margin - $snap_x) / $site_width - 1) * $site_width}]

# the north gap reaches over each south channel, so the south slices' bank ports run straight north
set strip [snap [expr {max($strip_need, min($strip_room, $channel_width - $partition_halo - $channel_overlap))}] $site_width]
set gap [expr {$south_middle - 2 * $strip}]
puts [format "north gap: logic %.1f um2 needs %.2f um, gets %.2f um" $own_area(north_gap) $gap_need $gap]
puts [format "strips: logic %.1f and %.1f um2 need %.2f um, get %.2f um" $own_area(west_strip) $own_area(east_strip) $strip_need $strip]
puts [format "south channels %.2f um, middle channel %.2f um, logic outside the fences %.1f um2" $channel_width $channel_height $free_area]

# outline, with room for the partitions to snap to the tracks
set snap_room [expr {2 * $row_height}]
set core_width [expr {2 * $slice_width + $south_middle + $snap_x}]
set core_height [expr {$south_band + 2 * $row_span + $channel_height + $snap_room}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(TRACKS_SCRIPT)
align_tracks
puts [format "die %.2f x %.2f um, aspect %.2f" $die_width $die_height [expr {$die_width / $die_height}]]

# partitions
set south_y [expr {$core_margin + $south_band}]
set north_y [expr {$south_y + $row_span + $channel_height}]
set column_x(south,west) $core_margin
set column_x(south,middle) [expr {$core_margin + $slice_width + $channel_width}]
set column_x(south,east) [expr {$core_margin + $core_width - $snap_x - $slice_width}]
set column_x(north,west) [expr {$core_margin + $strip}]
set column_x(north,east) [expr {$core_margin + $core_width - $snap_x - $strip - $slice_width}]
dict for {name inst} $partitions {
    lassign [dict get $partition_places $name] row column orientation
    set y [expr {$row eq "north" ? $north_y : $south_y}]
    place_macro -macro_name $name -location [list $column_x($row,$column) $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}
check_macros $block

tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $partition_halo -halo_width_y $partition_halo

# fences of the own logic
proc box_of {name} { [[ord::get_db_block] findInst $name] getBBox }
set north_top [expr {$die_height - $core_margin}]
set fence(west_strip) [list $core_margin $north_y [expr {[microns [[box_of u_slice0] xMin]] - $partition_halo}] $north_top]
set fence(north_gap) [list [expr {[microns [[box_of u_slice0] xMax]] + $partition_halo}] $north_y \
    [expr {[microns [[box_of u_slice3] xMin]] - $partition_halo}] $north_top]
set fence(east_strip) [list [expr {[microns [[box_of u_slice3] xMax]] + $partition_halo}] $north_y \
    [expr {$die_width - $core_margin}] $north_top]
foreach {name patterns} $regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    lassign [lmap value $fence($name) {expr {round($value * $dbu)}}] x0 y0 x1 y1
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    odb::dbGroup_create $region $name
}
assign_regions $block

# pins: each bus beside the partition pins or the region that takes it
proc pin_span {inst pattern axis} {
    set low ""
    set high ""
    foreach iterm [$inst getITerms] {
        if {![string match $pattern [[$iterm getMTerm] getName]]} continue
        set box [$iterm getBBox]
        set begin [microns [$box ${axis}Min]]
        set end [microns [$box ${axis}Max]]
        if {$low eq "" || $begin < $low} { set low $begin }
        if {$high eq "" || $end > $high} { set high $end }
    }
    return [list $low $high]
}
proc constrain_pins {patterns edge span} {
    set ports {}
    foreach pattern $patterns {
        lappend ports {*}[get_ports $pattern]
    }
    lassign $span begin end
    set_io_pin_constraint -pin_names $ports -region $edge:$begin-$end
}
foreach {lane name} {0 u_slice0 3 u_slice3} {
    constrain_pins fe${lane}_* top [pin_span [$block findInst $name] fe_* x]
}
# over the north gap from the west: chains of the west slices, lane 1, control, lane 2, chains of the east slices
lassign $fence(north_gap) gap_x0 - gap_x1
set gap_cuts {0.0 0.08 0.45 0.55 0.92 1.0}
set gap_x {}
foreach cut $gap_cuts { lappend gap_x [expr {$gap_x0 + $cut * ($gap_x1 - $gap_x0)}] }
foreach {side chains} $scan_sides {
    set scan_pins($side) [concat {*}[lmap chain $chains {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]]
}
set gap_groups [list $scan_pins(west) fe1_* [concat $control_pins $scan_pins(middle)] fe2_* $scan_pins(east)]
foreach patterns $gap_groups begin [lrange $gap_x 0 end-1] end [lrange $gap_x 1 end] {
    constrain_pins $patterns top [list $begin $end]
}

# chains of the level engine straight above its own scan pins
lassign [pin_span [$block findInst u_level] scan_* x] scan_x0 scan_x1
set scan_x0 [expr {max($gap_x0, $scan_x0 - $engine_scan_reach)}]
set scan_x1 [expr {min($gap_x1, $scan_x1 + $engine_scan_reach)}]
constrain_pins [concat {*}[lmap chain $engine_chains {list "scan_in\[$chain\]" "scan_out\[$chain\]"}]] top [list $scan_x0 $scan_x1]
constrain_pins pd_* bottom [pin_span [$block findInst u_level] pd_* x]
set ring_top [expr {$north_y + 6.0}]
constrain_pins $ring_pins left [list $north_y $ring_top]
constrain_pins depth_in* left [list $ring_top $north_top]
constrain_pins depth_out* right [list $north_y $north_top]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 1 \
    -min_distance 1 -min_distance_in_tracks

write_stage floorplan
