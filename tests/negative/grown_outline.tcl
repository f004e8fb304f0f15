# the slice one site wider, with its pins placed again by the plan, as a smaller or larger
# netlist moved both when the outline followed the synthesized area
set level hmp_slice
read_db $::env(PLACED)
set block [ord::get_db_block]
set die [$block getDieArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set grown [odb::Rect]
$grown init [$die xMin] [$die yMin] [expr {[$die xMax] + $site_width}] [$die yMax]
$block setDieArea $grown
puts "die grown east by $site_width to [$grown xMax]"

source flow/pin_plan.tcl
source flow/$level.pins.tcl
place_plan $block $pin_plan
write_db $::env(BAD)
