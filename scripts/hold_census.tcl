source flow/setup.tcl
set report $::env(REPORT)
if {$report ni {census estimate}} { stage_fail "REPORT is census or estimate, not $report" }

# one database at a time: the libraries go with it and are read again
set loaded 0
proc open_db {file} {
    if {![file exists $file]} { stage_fail "$file is missing" }
    if {$::loaded} {
        ord::clear
        foreach lib [corner_libs $::corner] { read_liberty $lib }
    }
    read_db $file
    set ::loaded 1
    return [ord::get_db_block]
}

proc hold_names {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} { dict set names [$inst getName] 1 }
    }
    return $names
}

proc is_buffer {inst} { regexp {^(BUF|HB)} [[$inst getMaster] getName] }

proc is_partition {inst} {
    expr {[info exists ::partition_cells] && [[$inst getMaster] getName] in $::partition_cells}
}

proc is_flop {inst} {
    set master [$inst getMaster]
    expr {[$master isSequential] && ![$master isBlock]}
}

proc clock_net {inst} {
    set pin [$inst findITerm CLK]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { return "" }
    return [[$pin getNet] getName]
}

proc signal_pin {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return ""
}

# back through buffers to the port or cell pin that drives the chain
proc chain_driver {inst} {
    set seen {}
    while 1 {
        if {[dict exists $seen [$inst getName]]} { return "" }
        dict set seen [$inst getName] 1
        set input [signal_pin $inst input]
        if {$input eq "" || [$input getNet] eq "NULL"} { return "" }
        set net [$input getNet]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![is_buffer $inst]} { return [list pin $driver] }
    }
}

# forward through buffers to the ports and cell pins that the chain feeds
proc chain_loads {inst} {
    set loads {}
    set seen [dict create [$inst getName] 1]
    set front [list $inst]
    while {[llength $front]} {
        set next {}
        foreach buffer $front {
            set output [signal_pin $buffer output]
            if {$output eq "" || [$output getNet] eq "NULL"} continue
            set net [$output getNet]
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} { lappend loads [list port $bterm] }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set load [$iterm getInst]
                if {![is_buffer $load]} {
                    lappend loads [list pin $iterm]
                } elseif {![dict exists $seen [$load getName]]} {
                    dict set seen [$load getName] 1
                    lappend next $load
                }
            }
        }
        set front $next
    }
    return $loads
}

proc on_boundary {end} {
    lassign $end kind object
    expr {$kind eq "port" || [is_partition [$object getInst]]}
}

proc is_scan_input {end} {
    lassign $end kind object
    expr {$kind eq "pin" && [[$object getMTerm] getName] eq "SI" && [is_flop [$object getInst]]}
}

# a scan link stays within one leaf when both flops hang on the same clock net
proc scan_class {source targets} {
    set clock [clock_net [[lindex $source 1] getInst]]
    foreach target $targets {
        if {$clock eq "" || [clock_net [[lindex $target 1] getInst]] ne $clock} { return scan_across }
    }
    return scan_within
}

set classes {scan_within scan_across functional port}
set class_titles {
    scan_within "scan link, one leaf"
    scan_across "scan link, across leaves"
    functional "functional"
    port "port or boundary"
}

# class of a chain from its driver and loads, empty when it has neither
proc chain_class {driver loads} {
    if {$driver eq "" || ![llength $loads]} { return "" }
    if {[on_boundary $driver]} { return port }
    foreach load $loads {
        if {[on_boundary $load]} { return port }
    }
    set scan_loads {}
    foreach load $loads {
        if {[is_scan_input $load]} { lappend scan_loads $load }
    }
    if {[llength $scan_loads] && [is_flop [[lindex $driver 1] getInst]]} {
        if {[llength $scan_loads] < [llength $loads]} { incr ::mixed_loads }
        return [scan_class $driver $scan_loads]
    }
    return functional
}

proc write_file {file text} {
    set channel [open $file w]
    puts -nonewline $channel $text
    close $channel
}

set stage_titles {
    cts "after the clock tree (cts.odb)"
    groute "repair at global route (route/groute.odb)"
    route "detailed route (route.odb)"
    eco "routed-layout repair (eco.odb)"
}

if {$report eq "census"} {
    set stages {}
    set present {}
    set previous_names {}
    set final_db ""
    foreach {stage file} $::env(STAGE_DBS) {
        set block [open_db $file]
        lappend stages $stage
        dict set present $stage [hold_names $block]
        set final_db $file
        if {$stage ne [lindex $::env(STAGE_DBS) end-1]} {
            set previous_names {}
            foreach inst [$block getInsts] { dict set previous_names [$inst getName] 1 }
        }
    }
    set final_stage [lindex $stages end]
    set final_names [dict get $present $final_stage]
    if {![dict size $final_names]} { stage_fail "$final_db holds no hold buffer" }

    # stage: the first database of the run that holds the name up to the final one
    set counts {}
    set returned 0
    set buffers_csv "buffer,master,stage,class,driver,loads\n"
    set unclassified {}
    set mixed_loads 0
    foreach name [lsort -dictionary [dict keys $final_names]] {
        set inst [$block findInst $name]
        if {![is_buffer $inst]} { stage_fail "$name is a [[$inst getMaster] getName], not a buffer" }
        set first ""
        set stage ""
        foreach candidate $stages {
            if {[dict exists $present $candidate $name]} {
                if {$first eq ""} { set first $candidate }
                if {$stage eq ""} { set stage $candidate }
            } else {
                set stage ""
            }
        }
        if {$stage ne $first} { incr returned }

        set driver [chain_driver $inst]
        set loads [chain_loads $inst]
        set class [chain_class $driver $loads]
        if {$class eq ""} {
            lappend unclassified $name
            continue
        }
        dict incr counts "$class $stage"
        set driver_name [expr {[lindex $driver 0] eq "port" ? [[lindex $driver 1] getName] : \
            "[[[lindex $driver 1] getInst] getName]/[[[lindex $driver 1] getMTerm] getName]"}]
        append buffers_csv [join [list $name [[$inst getMaster] getName] $stage $class $driver_name [llength $loads]] ,] \n
    }
    if {[llength $unclassified]} {
        stage_fail "[llength $unclassified] hold buffers have no driver or no load, first [lrange $unclassified 0 4]"
    }

    # the final DEF must hold the same buffers
    set def_names {}
    set channel [open $::env(FINAL_DEF)]
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} { set inside 1; continue }
        if {[string match "END COMPONENTS*" $line]} break
        if {$inside && [regexp {^\s*-\s+(hold[0-9]+)\s} $line -> name]} { dict set def_names $name 1 }
    }
    close $channel
    set missing {}
    foreach name [dict keys $final_names] {
        if {![dict exists $def_names $name]} { lappend missing $name }
    }
    set extra {}
    foreach name [dict keys $def_names] {
        if {![dict exists $final_names $name]} { lappend extra $name }
    }
    if {[llength $missing] || [llength $extra]} {
        stage_fail "$::env(FINAL_DEF) has [dict size $def_names] hold buffers against [dict size $final_names]: [llength $missing] missing, [llength $extra] more"
    }

    # buffers of earlier databases that the final one no longer has
    set removed {}
    foreach stage [lrange $stages 0 end-1] {
        foreach name [dict keys [dict get $present $stage]] {
            if {[dict exists $final_names $name] || [info exists counted($name)]} continue
            set counted($name) 1
            dict incr removed $stage
        }
    }

    # cells that the last stage added under other names
    set others {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $previous_names $name] || [dict exists $final_names $name]} continue
        regsub {_?[0-9]+$} $name {} prefix
        dict lappend others "$prefix [[$inst getMaster] getName]" $name
    }

    set total [dict size $final_names]
    set text "hold buffers of $level by class and by the stage that inserted them\n"
    append text "final database $final_db, $total buffers named hold<N>\n\n"
    set header [format "%-26s" class]
    foreach stage $stages { append header [format " %8s" $stage] }
    append text $header [format " %8s" total] \n
    set csv "level,class,stage,buffers\n"
    foreach class $classes {
        set row [format "%-26s" [dict get $class_titles $class]]
        set sum 0
        foreach stage $stages {
            set count [expr {[dict exists $counts "$class $stage"] ? [dict get $counts "$class $stage"] : 0}]
            append row [format " %8d" $count]
            incr sum $count
            append csv "$level,$class,$stage,$count\n"
        }
        append text $row [format " %8d" $sum] \n
    }
    set row [format "%-26s" total]
    set grand 0
    foreach stage $stages {
        set sum 0
        foreach class $classes {
            if {[dict exists $counts "$class $stage"]} { incr sum [dict get $counts "$class $stage"] }
        }
        append row [format " %8d" $sum]
        incr grand $sum
    }
    append text $row [format " %8d" $grand] \n\n
    if {$grand != $total} { stage_fail "the table counts $grand buffers of $total" }

    foreach stage $stages {
        append text [format "%-8s %s\n" $stage [dict get $stage_titles $stage]]
    }
    append text "\nhold buffers in each database:"
    foreach stage $stages { append text " $stage [dict size [dict get $present $stage]]" }
    append text "\nin an earlier database and gone from the final one, by the stage that inserted them:"
    if {![dict size $removed]} { append text " none" }
    dict for {stage count} $removed { append text " $stage $count" }
    append text "\nnames that left a database and came back, counted from their return: $returned"
    append text "\nbuffers that feed scan inputs and other loads, counted as scan links: $mixed_loads"
    append text "\nfinal DEF $::env(FINAL_DEF): [dict size $def_names] components named hold<N>, the same names"
    append text "\ncells that $final_stage added under other names, which its hold repair does not make:"
    if {![dict size $others]} { append text " none" }
    foreach key [lsort [dict keys $others]] {
        lassign $key prefix master
        append text "\n    $prefix ($master): [llength [dict get $others $key]]"
    }
    append text \n

    write_file $out/census.rpt $text
    write_file $out/census.csv $csv
    write_file $out/buffers.csv $buffers_csv
    puts $text
    exit 0
}

# hold slack and startpoint of every endpoint
proc hold_ends {} {
    set count [expr {[sta::endpoint_count] + 1}]
    with_output_to_variable text {
        report_checks -path_delay min -group_path_count $count -endpoint_path_count 1 -format summary -digits 3
    }
    set ends {}
    set table 0
    foreach line [split $text \n] {
        if {[string match ----* $line]} { set table 1; continue }
        if {!$table || [string trim $line] eq ""} continue
        if {![regexp {^(\S+)(?: \([^)]*\))?\s+(\S+)(?: \([^)]*\))?\s+(-?[0-9]+\.[0-9]+)\s*$} $line -> start end slack]} {
            stage_fail "unreadable line of the hold report: $line"
        }
        dict set ends $end [list $start $slack]
    }
    if {![dict size $ends]} { stage_fail "no hold endpoint was reported" }
    return $ends
}

proc read_constraints {} {
    set ::clock_tree_built 1
    read_checked_sdc $::env(SDC)
    if {$::unmatched} { stage_fail "$::unmatched constraint queries match nothing" }
    set_propagated_clock [all_clocks]
}

proc wire_estimates {} {
    source $::env(RC_SCRIPT)
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
    assign_net_layers [ord::get_db_block]
    set_wire_rc -clock -layer M5
}

# timing names drop the escapes that the database keeps on brackets
proc odb_end {block name} {
    set slash [string last / $name]
    if {$slash < 0} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} { return "" }
        return [list port $bterm]
    }
    set inst_name [string range $name 0 $slash-1]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]] }
    if {$inst eq "NULL"} { return "" }
    set iterm [$inst findITerm [string range $name $slash+1 end]]
    if {$iterm eq "NULL"} { return "" }
    return [list pin $iterm]
}

proc endpoint_class {block start end} {
    set source [odb_end $block $start]
    set target [odb_end $block $end]
    if {$source eq "" || $target eq ""} { return "" }
    if {[on_boundary $source] || [on_boundary $target]} { return port }
    if {[is_scan_input $target] && [is_flop [[lindex $source 1] getInst]]} {
        return [scan_class $source [list $target]]
    }
    return functional
}

proc sta_end {name} {
    set pattern [string map {[ \\[ ] \\]} $name]
    if {[string first / $name] < 0} { return [get_ports $pattern] }
    return [get_pins $pattern]
}

# hold buffers among the buffers straight in front of an endpoint
proc hold_buffers_in_front {block name} {
    set buffers {}
    set end [odb_end $block $name]
    if {[lindex $end 0] ne "pin"} { return {} }
    set net [[lindex $end 1] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || ![is_buffer $driver] || [llength $buffers] > 50} break
        if {[regexp {^hold[0-9]+$} [$driver getName]]} { lappend buffers [$driver getName] }
        set net [[signal_pin $driver input] getNet]
    }
    return $buffers
}

# hold buffers on the worst path to an endpoint and the sum of their cell delays
proc hold_buffer_delay {name} {
    set paths [find_timing_paths -path_delay min -to [sta_end $name] -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return {0 0.0} }
    set count 0
    set delay 0.0
    set previous ""
    foreach point [get_property [lindex $paths 0] points] {
        set pin [get_full_name [get_property $point pin]]
        set arrival [get_property $point arrival]
        if {[regexp {^(hold[0-9]+)/} $pin -> buffer] && [lindex $previous 0] eq $buffer} {
            incr count
            set delay [expr {$delay + $arrival - [lindex $previous 1]}]
        }
        set previous [list [lindex [split $pin /] 0] $arrival]
    }
    return [list $count $delay]
}

proc nearest_rank {sorted share} {
    set index [expr {max(0, int(ceil($share * [llength $sorted])) - 1)}]
    lindex $sorted $index
}

proc spread_table {title differences} {
    set text "$title\n"
    append text [format "%-26s %9s %8s %8s %8s %8s\n" class endpoints min 1% 5% median]
    foreach class $::classes {
        set values [lsort -real [expr {[dict exists $differences $class] ? [dict get $differences $class] : {}}]]
        if {![llength $values]} {
            append text [format "%-26s %9d\n" [dict get $::class_titles $class] 0]
            continue
        }
        append text [format "%-26s %9d %8.1f %8.1f %8.1f %8.1f\n" [dict get $::class_titles $class] [llength $values] \
            [lindex $values 0] [nearest_rank $values 0.01] [nearest_rank $values 0.05] [nearest_rank $values 0.5]]
    }
    return $text
}

set databases [dict create {*}$::env(STAGE_DBS)]
set final_db [lindex $::env(STAGE_DBS) end]

# global-route estimate on the database written before detailed routing, whose netlist
# is older than the final one, so endpoints are matched by name
set routed_ends {}
set routed_worst ""
if {[dict exists $databases groute]} {
    open_db [dict get $databases groute]
    read_constraints
    wire_estimates
    estimate_parasitics -global_routing
    read_constraints
    estimate_parasitics -global_routing
    set routed_worst [sta::worst_slack -min]
    set routed_ends [hold_ends]
    set routed_buffers [hold_names [ord::get_db_block]]
}

# the tree stage's placement estimate on the final netlist
set block [open_db $final_db]
read_constraints
wire_estimates
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
set estimated_worst [sta::worst_slack -min]
set estimated_ends [hold_ends]

# port budgets follow the mean clock arrival, so the constraints are read again with the parasitics
read_spef $::env(SPEF)
read_constraints
read_spef $::env(SPEF)
set extracted_worst [sta::worst_slack -min]
set extracted_ends [hold_ends]

set placement_spread {}
set routed_spread {}
set routed_left_out 0
# repair sees the estimate, so the endpoints that it estimates near the margin are shown apart
set near 50
set placement_near {}
set routed_near {}
set by_class {}
set unclassified {}
set csv "endpoint,startpoint,class,placement,global_route,extracted\n"
dict for {end entry} $extracted_ends {
    lassign $entry start extracted
    set class [endpoint_class $block $start $end]
    if {$class eq ""} {
        lappend unclassified $end
        continue
    }
    set estimated ""
    set routed ""
    if {[dict exists $estimated_ends $end]} {
        set estimated [lindex [dict get $estimated_ends $end] 1]
        dict lappend placement_spread $class [expr {$extracted - $estimated}]
        if {$estimated < $near} { dict lappend placement_near $class [expr {$extracted - $estimated}] }
    }
    # endpoints behind a buffer that the routed-layout repair added have another netlist there
    if {[dict exists $routed_ends $end]} {
        set routed [lindex [dict get $routed_ends $end] 1]
        set later 0
        foreach buffer [hold_buffers_in_front $block $end] {
            if {![dict exists $routed_buffers $buffer]} { set later 1 }
        }
        if {$later} {
            incr routed_left_out
        } else {
            dict lappend routed_spread $class [expr {$extracted - $routed}]
            if {$routed < $near} { dict lappend routed_near $class [expr {$extracted - $routed}] }
        }
    }
    dict lappend by_class $class [list $end $start $extracted]
    append csv [join [list $end $start $class $estimated $routed $extracted] ,] \n
}
if {[llength $unclassified]} {
    stage_fail "[llength $unclassified] endpoints are not in the routed database, first [lrange $unclassified 0 4]"
}

# samples: the buffered paths of least extracted slack in each class. Past the first 300
# endpoints only those straight behind a hold buffer are traced, to bound the run time.
set samples {}
foreach class $classes {
    if {![dict exists $by_class $class]} continue
    set found 0
    set rank 0
    foreach entry [lsort -real -index 2 [dict get $by_class $class]] {
        if {$found == 5} break
        lassign $entry end start extracted
        if {[incr rank] > 300 && ![llength [hold_buffers_in_front $block $end]]} continue
        lassign [hold_buffer_delay $end] count delay
        if {!$count} continue
        incr found
        set estimated [expr {[dict exists $estimated_ends $end] ? [lindex [dict get $estimated_ends $end] 1] : ""}]
        set routed [expr {[dict exists $routed_ends $end] ? [lindex [dict get $routed_ends $end] 1] : ""}]
        lappend samples [list $class $end $start $count $estimated $routed $extracted $delay]
    }
}

proc slack_text {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }

set text "hold at the fast corner of $level, estimated against extracted parasitics, by endpoint class\n"
append text "routed database $final_db, parasitics $::env(SPEF), constraints $::env(SDC)\n"
append text "differences are extracted minus estimated slack, in ps: a negative one is hold that the estimate promised and extraction took away\n\n"
append text [format "worst hold slack: placement estimate %.1f ps, extracted %.1f ps" $estimated_worst $extracted_worst]
if {$routed_worst ne ""} { append text [format ", global-route estimate %.1f ps" $routed_worst] }
append text "\nendpoints: [dict size $extracted_ends] extracted, [dict size $estimated_ends] placement estimate"
if {$routed_worst ne ""} { append text ", [dict size $routed_ends] global-route estimate" }
append text \n\n
append text [spread_table "extracted minus placement estimate (tree stage: set_wire_rc -clock -layer M5, estimate_parasitics -placement)" $placement_spread]
append text \n [spread_table "the same, endpoints that the placement estimate puts under $near ps" $placement_near]
if {$routed_worst ne ""} {
    append text \n [spread_table "extracted minus global-route estimate (route/groute.odb, netlist before the routed-layout repair, endpoints matched by name)" $routed_spread]
    append text "left out: $routed_left_out endpoints straight behind a hold buffer that the routed-layout repair added\n"
    append text \n [spread_table "the same, endpoints that the global-route estimate puts under $near ps" $routed_near]
}
append text "\nbuffered paths, the five of least extracted slack in each class (slack in ps)\n"
append text [format "%-26s %-56s %7s %9s %8s %9s %8s %9s\n" class endpoint buffers placement groute extracted delay unbuffered]
foreach sample $samples {
    lassign $sample class end start count estimated routed extracted delay
    append text [format "%-26s %-56s %7d %9s %8s %9.1f %8.1f %9.1f\n" [dict get $class_titles $class] $end $count \
        [slack_text $estimated] [slack_text $routed] $extracted $delay [expr {$extracted - $delay}]]
}
append text "\nbuffers: hold buffers on the worst extracted path; delay: the sum of their cell delays at the fast corner.\n"
append text "unbuffered is approximate: the extracted slack less that delay, as if the buffers were taken out and nothing else changed.\n"

write_file $out/estimate.rpt $text
write_file $out/endpoints.csv $csv
puts $text
