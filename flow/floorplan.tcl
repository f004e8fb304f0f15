source flow/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_verilog $::env(NETLIST)
link_design $level
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }

# cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $::env(SITE)]
    if {$site_master ne "NULL"} break
}
set site $::env(SITE)
set site_width [expr {[$site_master getWidth] / double($dbu)}]
set row_height [expr {[$site_master getHeight] / double($dbu)}]

# The die and rows come from the committed outline, so that a smaller netlist keeps the
# release's outline and pins. A level without one is sized from its synthesized area, and
# scripts/outline_reference.py then writes its outline from the floorplan DEF.
set outline_file flow/$level.outline.tcl
if {[file exists $outline_file]} {
    source $outline_file
    puts "outline from $outline_file"
    initialize_floorplan -site $site -die_area $outline_die -core_area $outline_core
    set first_row [lindex [$block getRows] 0]
    if {[llength [$block getRows]] != $outline_rows || [$first_row getSiteCount] != $outline_sites} {
        stage_fail "[llength [$block getRows]] rows of [$first_row getSiteCount] sites, the outline has $outline_rows of $outline_sites"
    }
} else {
    set core_area [expr {($cell_area + $macro_area) / $utilization}]
    set core_height [expr {sqrt($core_area / $aspect_ratio)}]
    if {[info exists fixed_core_height]} {
        set core_height $fixed_core_height
    }
    set rows [expr {int(ceil($core_height / $row_height))}]
    set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]

    # macros need two rows of them stacked with their halos
    if {[llength $macros]} {
        set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
        set stack [expr {int(ceil([llength $macros] / double([llength $macro_columns])))}]
        set least_rows [expr {int(ceil(($stack * $macro_height + ($stack - 1) * $macro_stack_gap + $macro_halo + $macro_north_room) / $row_height))}]
        if {$rows < $least_rows} {
            set rows $least_rows
            set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
        }
    }

    initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
}
source $::env(TRACKS_SCRIPT)
align_tracks

set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
puts [format "core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.3f" \
    [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}] $cell_area $macro_area \
    [expr {($cell_area + $macro_area) / (($core_ux - $core_lx) * ($core_uy - $core_ly))}]]

# macros: bank b, ram r stands in row b from the south and column r from the west
set placed_macros {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp {g_bank\\?\[(\d+)\\?\].*g_ram\\?\[(\d+)\\?\]} $name -> bank ram]} {
        stage_fail "macro $name has no bank and ram index"
    }
    set master [$inst getMaster]
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set column [llength $macro_columns]
    set x [expr {$core_ux - $column * $width - ($column - 1) * $macro_channel}]
    set x [expr {$x + $ram * ($width + $macro_channel)}]
    set y [expr {$core_ly + $bank * ($height + $macro_stack_gap)}]
    set orientation [lindex $macro_columns $ram 1]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    lappend placed_macros $inst
}
foreach inst $placed_macros {
    $inst setPlacementStatus FIRM
}

check_macros $block

# rows beside the macros stay clear by the halo
tapcell -distance $tap_distance -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by the level's plan
source flow/pin_plan.tcl
source flow/$level.pins.tcl
if {[catch {place_plan $block $pin_plan} message]} { stage_fail $message }

write_stage floorplan
