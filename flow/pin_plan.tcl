# A plan row is {edge layer first pitch ports}. The first pin's centre lies at first, in um
# along the edge from its west or south end, or at {instance pin offset}: the centre of that
# instance pin plus the offset. Each next port lies pitch further on, so a negative pitch
# runs west or south. Ports are names, bus[i:j] in index order, or a+b[i:j], whose bits
# alternate (a[i] b[i] a[i+1] ...), and a+b stands for a b.

proc plan_ports {specs} {
    set ports {}
    foreach spec $specs {
        if {![regexp {^([^\[]+)\[(\d+):(\d+)\]$} $spec -> bases first last]} {
            lappend ports {*}[split $spec +]
            continue
        }
        set step [expr {$last >= $first ? 1 : -1}]
        for {set bit $first} {$step > 0 ? $bit <= $last : $bit >= $last} {incr bit $step} {
            foreach base [split $bases +] { lappend ports "$base\[$bit\]" }
        }
    }
    return $ports
}

proc plan_axis {edge} { expr {$edge in {top bottom} ? "x" : "y"} }

# track origin and step of a layer along the edge
proc plan_track {block edge layer_name} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    if {$layer eq "NULL"} { error "pin plan: no layer $layer_name" }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} { error "pin plan: $layer_name has no tracks" }
    set dbu [$block getDbUnitsPerMicron]
    if {[plan_axis $edge] eq "x"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    list [expr {$origin / double($dbu)}] [expr {$step / double($dbu)}]
}

proc plan_anchor {block edge first} {
    if {[llength $first] == 1} { return $first }
    lassign $first inst_name pin_name offset
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { error "pin plan: no instance $inst_name" }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} { error "pin plan: $inst_name has no pin $pin_name" }
    set box [$iterm getBBox]
    set dbu [$block getDbUnitsPerMicron]
    set axis [plan_axis $edge]
    expr {([$box ${axis}Min] + [$box ${axis}Max]) / 2.0 / $dbu + $offset}
}

# port, edge, layer and centre along the edge of every planned pin
proc plan_pins {block plan} {
    set pins {}
    foreach row $plan {
        lassign $row edge layer first pitch specs
        if {$edge ni {top bottom left right}} { error "pin plan: no edge $edge" }
        lassign [plan_track $block $edge $layer] origin step
        set tracks [expr {$pitch / $step}]
        if {abs($tracks - round($tracks)) > 1e-6 || round($tracks) == 0} {
            error "pin plan: pitch $pitch is no whole number of $layer tracks ($step um)"
        }
        set tracks [expr {round($tracks)}]
        set track [expr {round(([plan_anchor $block $edge $first] - $origin) / $step)}]
        foreach port [plan_ports $specs] {
            lappend pins [list $port $edge $layer [expr {$origin + $track * $step}]]
            incr track $tracks
        }
    }
    return $pins
}

proc place_plan {block plan} {
    set die [$block getDieArea]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set width [expr {[$die xMax] / $dbu}]
    set height [expr {[$die yMax] / $dbu}]
    array set planned {}
    foreach pin [plan_pins $block $plan] {
        lassign $pin port edge layer position
        if {[$block findBTerm $port] eq "NULL"} { error "pin plan: no port $port" }
        if {[info exists planned($port)]} { error "pin plan: $port is planned twice" }
        set planned($port) 1
        set location [dict get [list top [list $position $height] bottom [list $position 0] \
            left [list 0 $position] right [list $width $position]] $edge]
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        if {![info exists planned([$bterm getName])]} { error "pin plan: port [$bterm getName] has no place" }
    }
    puts "pin plan: [array size planned] pins placed"
}
