source flow/setup.tcl
read_db $::env(INPUT)

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5, M6 straps where the own cells stand, M7 to M9 over the whole die
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $upper_strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays break the cut spacing above M6, so the cuts get their pitch; between M6
# and M7 a pitch of 0.078 um each way left 48 cut pairs 4 nm apart where a top strap met a
# partition's own, and 0.34 um along the strap left 2,709
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $upper_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# partition supply pins are M6 straps: the M7 straps above them land on them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_cells
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $upper_cut_pitch

# the core grid's M5 and M6 straps stay off the partitions, whose own straps and clock wires
# hold those layers, so blockages cover them while the grid is built
set blockages {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach layer {M5 M6} {
        lappend blockages [odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
pdngen
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# supply cuts between M6 and M7 keep the deck's spacing, which the router's checks do not see
proc close_cuts {block layer spacing} {
    set cuts {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia]} continue
                foreach box [$shape getViaBoxes] {
                    if {[[$box getTechLayer] getName] eq $layer} { lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
                }
            }
        }
    }
    set bin [expr {10 * $spacing}]
    array set bins {}
    set index 0
    foreach cut $cuts {
        lappend bins([expr {[lindex $cut 0] / $bin}],[expr {[lindex $cut 1] / $bin}]) $index
        incr index
    }
    set close 0
    set index 0
    foreach cut $cuts {
        lassign $cut x0 y0 x1 y1
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                set key [expr {$x0 / $bin + $dx}],[expr {$y0 / $bin + $dy}]
                if {![info exists bins($key)]} continue
                foreach other $bins($key) {
                    if {$other <= $index} continue
                    lassign [lindex $cuts $other] a0 b0 a1 b1
                    if {max($a0 - $x1, $x0 - $a1) < $spacing && max($b0 - $y1, $y0 - $b1) < $spacing} { incr close }
                }
            }
        }
        incr index
    }
    return [list [llength $cuts] $close]
}
set block [ord::get_db_block]
lassign [close_cuts $block V6 [expr {round(0.045 * [$block getDbUnitsPerMicron])}]] count close
puts "V6 supply cuts $count, pairs closer than 45 nm $close"
if {$close} { stage_fail "$close pairs of V6 supply cuts closer than 45 nm" }

# every supply pin on its net, every net joined
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $floating]} {
    stage_fail "[llength $floating] supply pins are unconnected, such as [lrange $floating 0 4]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        stage_fail "$net grid is not joined: $message"
    }
}

write_stage pdn
