source flow/setup.tcl
read_db $::env(INPUT)

# the views are written without port drivers, because the timing model
# would count the clock driver into every arc
rename ::set_driving_cell ::unused_set_driving_cell
proc ::set_driving_cell {args} {}
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }
source $::env(RC_SCRIPT)
estimate_parasitics -placement

write_timing_model -library_name ${level}_$corner -cell_name $level $out/${level}_$corner.lib

# the layout view once, from the slow session
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
