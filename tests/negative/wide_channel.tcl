# the level engine moved 1.7 um west, so that the east channel is 13.2 um wide
read_db $::env(PLACED)
set block [ord::get_db_block]
set engine [$block findInst u_level]
$engine setPlacementStatus PLACED
lassign [$engine getLocation] x y
$engine setLocation [expr {$x - round(1.7 * [$block getDbUnitsPerMicron])}] $y
$engine setPlacementStatus FIRM
write_db $::env(BAD)
