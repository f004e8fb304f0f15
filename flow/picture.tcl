read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(PARTITION_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

# cells and pins over the whole die, without the supply mesh
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/names" visible true
gui::fit

# the whole die with room for the pins, or a window of it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {$value / double($dbu)}}]
set area [lmap value $area pad {-4 -4 4 4} {expr {$value + $pad}}]
if {[info exists ::env(AREA)] && $::env(AREA) ne ""} {
    set area $::env(AREA)
}

# markers of the router's congestion report
if {[info exists ::env(MARKERS)] && $::env(MARKERS) ne ""} {
    set category [odb::dbMarkerCategory_fromTR [[ord::get_db] getChip] congestion $::env(MARKERS)]
    gui::select_marker_category $category
    gui::set_display_controls "Instances/*" visible false
}
save_image -area $area -resolution $::env(RESOLUTION) $::env(IMAGE)
exit
