read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# u_slice7 moved east until its channel to u_slice6 is 20 um
set west [[$block findInst u_slice6] getBBox]
set slice [$block findInst u_slice7]
set shift [expr {[$west xMax] + 20 * $dbu - [[$slice getBBox] xMin]}]
lassign [$slice getLocation] x y
$slice setPlacementStatus PLACED
$slice setLocation [expr {$x + $shift}] $y
$slice setPlacementStatus FIRM

file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
