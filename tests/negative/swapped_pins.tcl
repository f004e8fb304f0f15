# two bits of the slice's lane swap places
read_db $::env(PLACED)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc pin_place {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    list [[$box getTechLayer] getName] [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
lassign [pin_place {fe_data[3]}] layer3 x3 y3
lassign [pin_place {fe_data[4]}] layer4 x4 y4
place_pin -pin_name {fe_data[3]} -layer $layer4 -location [list $x4 $y4]
place_pin -pin_name {fe_data[4]} -layer $layer3 -location [list $x3 $y3]
puts "fe_data\[3\] and fe_data\[4\] swapped at x $x3 and $x4"
write_db $::env(BAD)
