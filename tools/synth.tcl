# words: level, output folder, then key value pairs
set level [lindex $argv 0]
set out [lindex $argv 1]
array set arg [lrange $argv 2 end]

foreach key {rtl libs macro_libs sdc blackboxes dont_use tie_high tie_low threads} {
    if {![info exists arg($key)]} { set arg($key) {} }
}

set_thread_count [expr {$arg(threads) eq "" ? 4 : $arg(threads)}]

# libraries, standard cells first for their units
read_liberty -dont_use $arg(dont_use) $arg(libs)
if {[llength $arg(macro_libs)]} {
    read_liberty $arg(macro_libs)
}

# registers stay as written, so layout and the rtl check pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set rtl_options [list -top $level -language 1800-2017]
foreach box $arg(blackboxes) {
    lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$arg(rtl)
set_tie_cells -low $arg(tie_low) -high $arg(tie_high)
link_design $level

read_sdc -read_dir /opt/signoff $arg(sdc)

synthesize -effort medium -stages $out/stages

write_netlist $out/$level.v
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_checks -path_count 10 -group_path_count 10 > $out/timing.rpt
report_wns > $out/wns.rpt
