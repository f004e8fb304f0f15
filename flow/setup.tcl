set level $::env(LEVEL)
set out $::env(STAGE_DIR)
file mkdir $out
source $::env(CFG)

foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}

# sdc that names nothing fails the stage
set unmatched 0
proc read_checked_sdc {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::unchecked_QUERY {*}$args]
            if {![llength $found]} {
                puts "Error: QUERY $args matches nothing"
                incr ::unmatched
            }
            return $found
        }]
    }
    read_sdc $file
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
}

proc stage_fail {message} {
    puts "Error: $message"
    exit 1
}

proc write_stage {name} {
    write_db $::out/$name.odb
    write_def $::out/$name.def
}
