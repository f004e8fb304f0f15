source flow/setup.tcl
read_db $::env(INPUT)

# the views are written without port drivers, because the timing model
# would count the clock driver into every arc
rename ::set_driving_cell ::unused_set_driving_cell
proc ::set_driving_cell {args} {}
read_checked_sdc $::env(SDC)
if {$unmatched} { stage_fail "$unmatched constraint queries match nothing" }
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# the typical view is written in a session of the slow kind with the typical libraries
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : $corner}]
write_timing_model -library_name ${level}_$view -cell_name $level $out/${level}_$view.lib

# mean clock arrival at the registers, midway between early and late, which the top's tree
# balances against its own registers; the timing view gives only the extremes
set arrivals {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[get_property [$pin instance] is_macro]} continue
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { lappend arrivals [expr {($early + $late) / 2}] }
}
if {![llength $arrivals]} { stage_fail "no register clock arrivals" }
set file [open $out/${level}_$view.clock w]
puts $file [format "mean_clock_arrival_ps %.1f" [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
puts $file "registers [llength $arrivals]"
close $file

# the layout view once, from the slow session
if {$view eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$level.lef

    # pin spans by layer and edge
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set width [expr {[$die xMax] / double($dbu)}]
    set height [expr {[$die yMax] / double($dbu)}]
    array set span {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] x0 y0 x1 y1
                if {$x1 >= $width - 0.001} { set edge right; set range [list $y0 $y1]
                } elseif {$x0 <= 0.001} { set edge left; set range [list $y0 $y1]
                } elseif {$y1 >= $height - 0.001} { set edge top; set range [list $x0 $x1]
                } else { set edge bottom; set range [list $x0 $x1] }
                lassign $range low high
                if {[info exists span($layer,$edge)]} {
                    lassign $span($layer,$edge) old_low old_high
                    set low [expr {min($low, $old_low)}]
                    set high [expr {max($high, $old_high)}]
                }
                set span($layer,$edge) [list $low $high]
            }
        }
    }

    # the obstruction of a pin layer stops short of the edge in front of its pins
    proc subtract {rects band} {
        lassign $band bx0 by0 bx1 by1
        set kept {}
        foreach rect $rects {
            lassign $rect x0 y0 x1 y1
            if {$bx1 <= $x0 || $bx0 >= $x1 || $by1 <= $y0 || $by0 >= $y1} { lappend kept $rect; continue }
            if {$y0 < $by0} { lappend kept [list $x0 $y0 $x1 $by0] }
            if {$by1 < $y1} { lappend kept [list $x0 $by1 $x1 $y1] }
            set low [expr {max($y0, $by0)}]
            set high [expr {min($y1, $by1)}]
            if {$x0 < $bx0} { lappend kept [list $x0 $low $bx0 $high] }
            if {$bx1 < $x1} { lappend kept [list $bx1 $low $x1 $high] }
        }
        return $kept
    }
    set file [open $out/$level.lef]
    set lef [read $file]
    close $file
    array set rects {}
    foreach key [lsort [array names span]] {
        lassign [split $key ,] layer edge
        lassign $span($key) low high
        set low [expr {$low - $pin_access_margin}]
        set high [expr {$high + $pin_access_margin}]
        set depth $pin_access_depth
        set band [dict get [list \
            right [list [expr {$width - $depth}] $low $width $high] \
            left [list 0 $low $depth $high] \
            top [list $low [expr {$height - $depth}] $high $height] \
            bottom [list $low 0 $high $depth]] $edge]
        if {![info exists rects($layer)]} { set rects($layer) [list [list 0 0 $width $height]] }
        set rects($layer) [subtract $rects($layer) $band]
        puts [format "%s obstruction cut back %.2f um along the %s edge, %.2f to %.2f um" $layer $depth $edge $low $high]
    }
    foreach layer [array names rects] {
        set whole [format "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" $layer [format %g $width] [format %g $height]]
        if {[string first $whole $lef] < 0} { stage_fail "no whole obstruction on $layer to cut back" }
        set cut "    LAYER $layer ;\n"
        foreach rect $rects($layer) { append cut "     RECT  [join [lmap value $rect {format %.3f $value}]] ;\n" }
        set lef [string map [list $whole $cut] $lef]
    }
    # layers left to the top keep their own shapes as obstructions, taken from a second view
    # whose shapes are only merged, not spread over the die; signals must not use them
    set open [expr {[info exists open_layers] ? $open_layers : {}}]
    if {[llength $open]} {
        write_abstract_lef -bloat_factor 1 $out/$level.shapes.lef
        set file [open $out/$level.shapes.lef]
        set shapes [read $file]
        close $file
    }
    foreach layer $open {
        lassign [split $signal_layers -] low high
        set levels [lmap name [list $low $high $layer] {[[[ord::get_db] getTech] findLayer $name] getRoutingLevel}]
        if {[lindex $levels 2] >= [lindex $levels 0] && [lindex $levels 2] <= [lindex $levels 1]} {
            stage_fail "$layer is left to the top but carries signal routes"
        }
        set whole [format "    LAYER %s ;\n     RECT  0 0 %s %s ;\n" $layer [format %g $width] [format %g $height]]
        if {[string first $whole $lef] < 0} { stage_fail "no whole obstruction on $layer to open" }
        set own ""
        set obstruction [string range $shapes [string first "  OBS" $shapes] end]
        set pattern [string map [list LAYER_NAME $layer] {LAYER LAYER_NAME ;\n((?:\s+RECT[^\n]*\n)*)}]
        if {[regexp $pattern $obstruction -> own_rects]} {
            set own "    LAYER $layer ;\n$own_rects"
        }
        set lef [string map [list $whole $own] $lef]
        puts "$layer left open to the top, [regexp -all {RECT} $own] shapes of its own"
    }
    set file [open $out/$level.lef w]
    puts -nonewline $file $lef
    close $file
}
