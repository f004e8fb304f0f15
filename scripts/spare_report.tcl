source flow/defaults.tcl
if {[info exists ::env(CFG)]} { source $::env(CFG) }
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# a spare is in use once one of its inputs leaves the cluster's tie net or its output drives a load
proc in_use {inst tie_net} {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set net [$iterm getNet]
        if {[$iterm isInputSignal] && $net ne $tie_net} { return 1 }
        if {[$iterm isOutputSignal] && $net ne "NULL" && $net ne $tie_net} {
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} { return 1 }
            }
            if {[llength [$net getBTerms]]} { return 1 }
        }
    }
    return 0
}

set clusters {}
foreach inst [$block getInsts] {
    if {![regexp "^(${spare_prefix}c\\d+)_(\\w+)_(\\d+)$" [$inst getName] -> cluster kind index]} continue
    dict lappend clusters $cluster [list $kind $inst]
}
if {![dict size $clusters]} {
    puts "Error: no spare cells in $::env(INPUT)"
    exit 1
}

set kinds [lmap {kind master count} $spare_mix {set kind}]
set report [open $::env(REPORT) w]
puts $report "spare cells of $::env(LEVEL) in $::env(INPUT)"
puts $report ""
puts $report [format "%-12s %9s %9s  %s" cluster x y "kinds, free of each (used in brackets)"]
set totals {}
set area 0.0
set faults 0
foreach cluster [lsort [dict keys $clusters]] {
    set tie_net [$block findNet ${cluster}_tie]
    if {$tie_net eq "NULL"} {
        puts "Error: $cluster has no tie net"
        incr faults
        continue
    }
    set counts {}
    set xs {}
    set ys {}
    foreach entry [dict get $clusters $cluster] {
        lassign $entry kind inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        lassign [$inst getLocation] x y
        lappend xs $x
        lappend ys $y
        set used [expr {$kind ne "tie" && [in_use $inst $tie_net]}]
        dict update counts $kind pair {
            if {![info exists pair]} { set pair {0 0} }
            lset pair $used [expr {[lindex $pair $used] + 1}]
        }
        dict update totals $kind pair {
            if {![info exists pair]} { set pair {0 0} }
            lset pair $used [expr {[lindex $pair $used] + 1}]
        }
    }
    set text {}
    foreach kind $kinds {
        if {![dict exists $counts $kind]} continue
        lassign [dict get $counts $kind] free used
        lappend text [expr {$used ? "$kind $free ($used)" : "$kind $free"}]
    }
    puts $report [format "%-12s %9.2f %9.2f  %s" $cluster [expr {[tcl::mathfunc::min {*}$xs] / $dbu}] \
        [expr {[tcl::mathfunc::min {*}$ys] / $dbu}] [join $text {, }]]
}
puts $report ""
set free_cells 0
set used_cells 0
set line {}
foreach kind $kinds {
    if {![dict exists $totals $kind]} continue
    lassign [dict get $totals $kind] free used
    incr free_cells $free
    incr used_cells $used
    lappend line "$kind $free ([expr {$free + $used}])"
}
puts $report "clusters [dict size $clusters], cells [expr {$free_cells + $used_cells}], in use $used_cells, area [format %.1f $area] um2"

# reach: from every 5 um bin that holds logic to the nearest cluster's corner
set centres {}
foreach cluster [dict keys $clusters] {
    set inst [lindex [dict get $clusters $cluster] 0 1]
    lappend centres [$inst getLocation]
}
set bin [expr {5 * $dbu}]
set bins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [string match $spare_prefix* [$inst getName]]} continue
    if {[[$inst getMaster] getType] ne "CORE"} continue
    # at the top, the logic of the fences that hold the clusters
    if {[info exists spare_regions]} {
        set group [$inst getGroup]
        if {$group eq "NULL" || [$group getName] ni $spare_regions} continue
    }
    lassign [$inst getLocation] x y
    dict set bins [list [expr {$x / $bin}] [expr {$y / $bin}]] 1
}
set distances {}
foreach key [dict keys $bins] {
    lassign $key i j
    set x [expr {($i + 0.5) * $bin}]
    set y [expr {($j + 0.5) * $bin}]
    set nearest {}
    foreach centre $centres {
        set distance [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    lappend distances [expr {$nearest / $dbu}]
}
set distances [lsort -real $distances]
puts $report [format "reach: logic within %.1f um of a cluster (manhattan, 5 um bins), 95%% within %.1f um" \
    [lindex $distances end] [lindex $distances [expr {int(0.95 * ([llength $distances] - 1))}]]]
puts $report "free of each kind (of all): [join $line {, }]"
close $report
if {$faults} { exit 1 }
