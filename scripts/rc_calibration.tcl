set layers {M1 M2 M3 M4 M5 M6 M7}
set vias {V1 V2 V3 V4 V5 V6 V7}
set columns [list net kind {*}$layers {*}$vias steiner cap res]
set zero [dict create {*}[concat {*}[lmap name [concat $layers $vias] {list $name 0}]]]

# least squares with every value 0 or more, by coordinate descent on the normal equations
proc fit_nonnegative {samples size} {
    for {set i 0} {$i < $size} {incr i} {
        set b($i) 0.0
        set x($i) 0.0
        for {set j 0} {$j < $size} {incr j} { set a($i,$j) 0.0 }
    }
    foreach sample $samples {
        lassign $sample features target
        set used {}
        for {set i 0} {$i < $size} {incr i} {
            if {[lindex $features $i] != 0} { lappend used $i }
        }
        foreach i $used {
            set value [lindex $features $i]
            set b($i) [expr {$b($i) + $value * $target}]
            foreach j $used { set a($i,$j) [expr {$a($i,$j) + $value * [lindex $features $j]}] }
        }
    }
    for {set sweep 0} {$sweep < 100000} {incr sweep} {
        set change 0.0
        for {set i 0} {$i < $size} {incr i} {
            if {$a($i,$i) == 0} continue
            set gradient $b($i)
            for {set j 0} {$j < $size} {incr j} { set gradient [expr {$gradient - $a($i,$j) * $x($j)}] }
            set new [expr {max(0.0, $x($i) + $gradient / $a($i,$i))}]
            set change [expr {max($change, abs($new - $x($i)) / max(abs($new), 1e-9))}]
            set x($i) $new
        }
        if {$change < 1e-9} break
    }
    return [lmap i [lsearch -all $features *] {set x($i)}]
}

proc percentile {sorted fraction} {
    lindex $sorted [expr {round($fraction * ([llength $sorted] - 1))}]
}

# pairs of predicted and extracted values: R^2, relative error per net, and the ratio of the totals
proc quality {pairs} {
    set count [llength $pairs]
    set extracted_sum 0.0
    set predicted_sum 0.0
    foreach pair $pairs {
        lassign $pair predicted extracted
        set extracted_sum [expr {$extracted_sum + $extracted}]
        set predicted_sum [expr {$predicted_sum + $predicted}]
    }
    set mean [expr {$extracted_sum / $count}]
    set residual 0.0
    set spread 0.0
    set errors {}
    foreach pair $pairs {
        lassign $pair predicted extracted
        set residual [expr {$residual + ($predicted - $extracted) ** 2}]
        set spread [expr {$spread + ($extracted - $mean) ** 2}]
        if {$extracted > 0} { lappend errors [expr {abs($predicted - $extracted) / $extracted}] }
    }
    set errors [lsort -real $errors]
    dict create nets $count r2 [expr {1 - $residual / $spread}] median [percentile $errors 0.5] \
        p95 [percentile $errors 0.95] ratio [expr {$predicted_sum / $extracted_sum}]
}

proc quality_text {figures} {
    format "R^2 %.3f, error median %.1f%% p95 %.1f%%, total %+.1f%%" [dict get $figures r2] \
        [expr {100 * [dict get $figures median]}] [expr {100 * [dict get $figures p95]}] [expr {100 * ([dict get $figures ratio] - 1)}]
}

# the platform's values, read by a safe interpreter in which its two commands only record
proc platform_values {file} {
    set reader [interp create -safe]
    foreach command {set_layer_rc set_wire_rc} {
        interp alias $reader $command {} record_platform_value $command
    }
    set channel [open $file]
    $reader eval [read $channel]
    close $channel
    interp delete $reader
    return $::platform
}

proc record_platform_value {command args} {
    set key ""
    set values {}
    for {set i 0} {$i < [llength $args]} {incr i} {
        switch -- [lindex $args $i] {
            -layer - -via { set key [lindex $args [incr i]] }
            -signal - -clock { set key [string range [lindex $args $i] 1 end] }
            -resistance { dict set values res [lindex $args [incr i]] }
            -capacitance { dict set values cap [lindex $args [incr i]] }
        }
    }
    dict set ::platform $key $values
}

proc fit {} {
    global layers vias columns
    set platform [platform_values $::env(PLATFORM_RC)]
    set nets {}
    foreach table $::env(TABLES) {
        set file [open $table]
        gets $file
        while {[gets $file line] >= 0} { lappend nets [concat [split $line \t] [file rootname [file tail $table]]] }
        close $file
    }
    set column [dict create]
    foreach name $columns { dict set column $name [lsearch $columns $name] }
    set first_layer [dict get $column M1]
    set last_via [dict get $column V7]
    set cap_index [dict get $column cap]
    set res_index [dict get $column res]
    set steiner_index [dict get $column steiner]
    set kind_index [dict get $column kind]
    set layer_count [llength $layers]

    # layers by routed length, vias by count
    set cap_samples {}
    set res_samples {}
    foreach net $nets {
        set lengths [lrange $net $first_layer [expr {$first_layer + $layer_count - 1}]]
        lappend cap_samples [list $lengths [lindex $net $cap_index]]
        lappend res_samples [list [lrange $net $first_layer $last_via] [lindex $net $res_index]]
    }
    set cap_fit [fit_nonnegative $cap_samples $layer_count]
    set res_fit [fit_nonnegative $res_samples [expr {$layer_count + [llength $vias]}]]

    # a layer or via with no wire on it keeps the platform's value
    set totals [lrepeat [expr {$layer_count + [llength $vias]}] 0.0]
    foreach net $nets {
        set i 0
        foreach amount [lrange $net $first_layer $last_via] {
            lset totals $i [expr {[lindex $totals $i] + $amount}]
            incr i
        }
    }
    set fitted {}
    set i 0
    foreach name [concat $layers $vias] {
        set used [expr {[lindex $totals $i] > 0}]
        set res [expr {$used ? [lindex $res_fit $i] : [dict get $platform $name res]}]
        if {$i < $layer_count} {
            set cap [expr {$used ? [lindex $cap_fit $i] : [dict get $platform $name cap]}]
        } else {
            set cap ""
        }
        dict set fitted $name [list $res $cap $used [lindex $totals $i]]
        incr i
    }

    set report {}
    lappend report [format "%d nets: %d signal, %d leaf clock, %d clock trunk" [llength $nets] \
        [llength [lsearch -all -index $kind_index $nets signal]] [llength [lsearch -all -index $kind_index $nets leaf]] \
        [llength [lsearch -all -index $kind_index $nets trunk]]]
    lappend report "" "layer  length um  cap fF/um (platform)   res kohm/um (platform)"
    foreach layer $layers {
        lassign [dict get $fitted $layer] res cap used length
        lappend report [format "%-5s %10.0f  %.4f (%.4f)   %.5f (%.5f)%s" $layer $length $cap [dict get $platform $layer cap] \
            $res [dict get $platform $layer res] [expr {$used ? "" : "   no wire, platform value"}]]
    }
    lappend report "" "via    count      res kohm (platform)"
    foreach via $vias {
        lassign [dict get $fitted $via] res cap used count
        lappend report [format "%-5s %10.0f  %.5f (%.5f)%s" $via $count $res [dict get $platform $via res] [expr {$used ? "" : "   no via, platform value"}]]
    }

    # the same routed wires priced by the fit and by the platform
    lappend report ""
    set all_cap_pairs {}
    set all_res_pairs {}
    foreach group {signal clock} kinds {{signal} {leaf trunk}} {
        foreach source {fitted platform} {
            set cap_pairs {}
            set res_pairs {}
            foreach net $nets {
                if {[lindex $net $kind_index] ni $kinds} continue
                set cap 0.0
                set res 0.0
                set i $first_layer
                foreach name [concat $layers $vias] {
                    set amount [lindex $net $i]
                    if {$source eq "fitted"} {
                        lassign [dict get $fitted $name] unit_res unit_cap
                    } else {
                        set unit_res [dict get $platform $name res]
                        set unit_cap [expr {[dict exists $platform $name cap] ? [dict get $platform $name cap] : ""}]
                    }
                    set res [expr {$res + $amount * $unit_res}]
                    if {$unit_cap ne ""} { set cap [expr {$cap + $amount * $unit_cap}] }
                    incr i
                }
                lappend cap_pairs [list $cap [lindex $net $cap_index]]
                lappend res_pairs [list $res [lindex $net $res_index]]
            }
            if {$source eq "fitted"} {
                lappend all_cap_pairs {*}$cap_pairs
                lappend all_res_pairs {*}$res_pairs
            }
            lappend report [format "%-6s nets, %-8s layers: capacitance %s" $group $source [quality_text [quality $cap_pairs]]]
            lappend report [format "%-6s nets, %-8s layers: resistance  %s" $group $source [quality_text [quality $res_pairs]]]
        }
    }

    # single values against the length of the estimate's Steiner tree
    lappend report ""
    set platform_clock [dict get $platform M5]
    set level_index [llength $columns]
    foreach kind {signal leaf trunk hmp_slice hmp_level_engine} {
        set cap_sum 0.0
        set res_sum 0.0
        set square_sum 0.0
        foreach net $nets {
            if {[lindex $net $kind_index] ne $kind && ([lindex $net $kind_index] ne "signal" || [lindex $net $level_index] ne $kind)} continue
            set length [lindex $net $steiner_index]
            set cap_sum [expr {$cap_sum + $length * [lindex $net $cap_index]}]
            set res_sum [expr {$res_sum + $length * [lindex $net $res_index]}]
            set square_sum [expr {$square_sum + $length * $length}]
        }
        set single($kind) [list [expr {$res_sum / $square_sum}] [expr {$cap_sum / $square_sum}]]
    }
    foreach kind {signal leaf trunk} {
        foreach {source values} [list fitted $single($kind) "platform signal" [list [dict get $platform signal res] [dict get $platform signal cap]] \
            "platform M5" [list [dict get $platform_clock res] [dict get $platform_clock cap]] "fitted signal" $single(signal)] {
            if {$kind eq "signal" && $source ne "fitted" && $source ne "platform signal"} continue
            lassign $values unit_res unit_cap
            set cap_pairs {}
            set res_pairs {}
            foreach net $nets {
                if {[lindex $net $kind_index] ne $kind || [lindex $net $steiner_index] == 0} continue
                set length [lindex $net $steiner_index]
                lappend cap_pairs [list [expr {$unit_cap * $length}] [lindex $net $cap_index]]
                lappend res_pairs [list [expr {$unit_res * $length}] [lindex $net $res_index]]
            }
            set figures [quality $cap_pairs]
            lappend report [format "%-6s nets at %-15s %.4f fF/um, %.5f kohm/um: capacitance %s" $kind $source $unit_cap $unit_res [quality_text $figures]]
            lappend report [format "%-6s nets at %-15s %.4f fF/um, %.5f kohm/um: resistance  %s" $kind $source $unit_cap $unit_res [quality_text [quality $res_pairs]]]
            set steiner_figures($kind,$source) $figures
        }
    }
    foreach level {hmp_slice hmp_level_engine} {
        lappend report [format "signal nets of %s alone: %.4f fF/um, %.5f kohm/um" $level {*}[lreverse $single($level)]]
    }

    set file [open $::env(REPORT) w]
    puts $file [join $report \n]
    close $file
    puts [join $report \n]

    set file [open $::env(RC_OUT) w]
    puts $file "# generated by scripts/rc_calibration.tcl from the routed hmp_slice and hmp_level_engine of $::env(RC_RELEASE),\
        remade by make rc-calibration from the layouts in RC_BUILD"
    puts $file [format "# layers by routed length over %d nets, capacitance R^2 %.3f and resistance R^2 %.4f over all of them" \
        [llength $nets] [dict get [quality $all_cap_pairs] r2] [dict get [quality $all_res_pairs] r2]]
    set kept [lmap name [concat $layers $vias] {expr {[lindex [dict get $fitted $name] 2] ? [continue] : $name}}]
    if {[llength $kept]} { puts $file "# [join $kept {, }] carry no routed wire in either layout and keep the platform's values" }
    foreach layer $layers {
        lassign [dict get $fitted $layer] res cap
        puts $file [format "set_layer_rc -layer %s -resistance %.6g -capacitance %.6g" $layer $res $cap]
    }
    foreach via $vias {
        puts $file [format "set_layer_rc -via %s -resistance %.6g" $via [lindex [dict get $fitted $via] 0]]
    }
    puts $file ""
    puts $file [format "# single values against the length of the placement estimate's Steiner tree: signal nets capacitance R^2 %.3f, error median %.0f%%" \
        [dict get $steiner_figures(signal,fitted) r2] [expr {100 * [dict get $steiner_figures(signal,fitted) median]}]]
    puts $file [format "set_wire_rc -signal -resistance %.6g -capacitance %.6g" {*}$single(signal)]
    puts $file [format "# leaf clock nets, capacitance R^2 %.3f, error median %.0f%%" \
        [dict get $steiner_figures(leaf,fitted) r2] [expr {100 * [dict get $steiner_figures(leaf,fitted) median]}]]
    puts $file "# the place-and-route tool's placement estimate prices leaf clock nets at the signal value and the trunks by layer,\
        so this value reaches only estimates that price clock nets on their own"
    puts $file [format "set_wire_rc -clock -resistance %.6g -capacitance %.6g" {*}$single(leaf)]
    close $file
}

# one session a level writes the table of its nets, and a last one fits them all
if {[info exists ::env(TABLES)]} {
    fit
    exit
}

source flow/setup.tcl
read_db $::env(INPUT)
set ::clock_tree_built 1
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
assign_net_layers $block
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# every value at 1 fF/um makes each net's estimated wire capacitance its length in um,
# for the trunks of the tree too, which the estimate prices by layer
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] eq "ROUTING"} { set_layer_rc -layer [$layer getName] -resistance 1 -capacitance 1 }
}
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock -resistance 1 -capacitance 1
estimate_parasitics -placement
set scene [sta::cmd_scene]

set clock_nets {}
foreach net [sta::find_all_clk_nets] { dict set clock_nets [get_full_name $net] 1 }

set rows {}
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set name [$net getName]

    set kind signal
    if {[$net getSigType] eq "CLOCK" || [dict exists $clock_nets $name]} {
        set kind trunk
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isSequential] || [$master isBlock])} { set kind leaf }
        }
    }

    set amounts $zero
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            dict incr amounts V[[$via getBottomLayer] getRoutingLevel]
        } else {
            dict incr amounts [[$shape getTechLayer] getName] [$shape getLength]
        }
    }
    set row [list $name $kind]
    foreach layer $layers { lappend row [format %.3f [expr {[dict get $amounts $layer] / $dbu}]] }
    foreach via $vias { lappend row [dict get $amounts $via] }
    set length [expr {[[sta::db_net_to_sta $net] wire_capacitance $scene max] * 1e15}]
    lappend row [format %.3f $length]
    dict set rows $name $row
}

# extracted totals: every ground and coupling capacitance in the net's own section, and every resistor
set file [open $::env(SPEF)]
set names {}
set section ""
set cap_scale 1.0
set res_scale 1.0
set found 0
set output [open $::env(TABLE) w]
puts $output [join $columns \t]
while {[gets $file line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    switch -glob -- [lindex $fields 0] {
        *C_UNIT { set cap_scale [expr {[lindex $fields 1] * [dict get {FF 1.0 PF 1e3} [lindex $fields 2]]}] }
        *R_UNIT { set res_scale [expr {[lindex $fields 1] * [dict get {OHM 1e-3 KOHM 1.0} [lindex $fields 2]]}] }
        *NAME_MAP { set section map }
        *D_NET {
            set net [lindex $fields 1]
            if {[dict exists $names $net]} { set net [dict get $names $net] }
            set net [string map {\\ ""} $net]
            set cap 0.0
            set res 0.0
            set section ""
        }
        *CAP { set section cap }
        *RES { set section res }
        *CONN - *PORTS { set section "" }
        *END {
            if {[dict exists $rows $net]} {
                puts $output [join [concat [dict get $rows $net] [format "%.5f %.5f" [expr {$cap * $cap_scale}] [expr {$res * $res_scale}]]] \t]
                dict unset rows $net
                incr found
            }
            set section ""
        }
        default {
            if {$section eq "map" && [llength $fields] == 2} {
                dict set names [lindex $fields 0] [lindex $fields 1]
            } elseif {$section eq "cap" && [llength $fields] >= 3} {
                set cap [expr {$cap + [lindex $fields end]}]
            } elseif {$section eq "res" && [llength $fields] == 4} {
                set res [expr {$res + [lindex $fields end]}]
            }
        }
    }
}
close $file
close $output
puts "$found nets with wires and extracted parasitics, [dict size $rows] routed nets missing from the SPEF"
if {[dict size $rows] > $found / 100} { stage_fail "too many routed nets are missing from $::env(SPEF)" }
