source flow/scan.tcl
set block [ord::get_db_block]

# the port buffers stand in the bands, outside every fence, though their neighbours vote them
# in, and the cells that drive a free port's buffer stay beside it
foreach inst [$block getInsts] {
    if {![string match port_buffer_* [$inst getName]]} continue
    set leaving [list $inst]
    set port ""
    foreach pin {A Y} {
        foreach bterm [[[$inst findITerm $pin] getNet] getBTerms] { set port [$bterm getName] }
    }
    foreach pattern $free_ports {
        if {![string match $pattern $port]} continue
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
            if {[$iterm isOutputSignal]} { lappend leaving [$iterm getInst] }
        }
    }
    foreach cell $leaving {
        if {[$cell getGroup] ne "NULL"} { [$cell getGroup] removeInst $cell }
    }
}

# the scan ports and the enable meet their chains only now, so their buffers follow
source flow/port_buffers.tcl
buffer_ports_in_bands $block $unbuffered_ports $late_buffered_ports
write_stage scan
