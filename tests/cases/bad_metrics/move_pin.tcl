read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# pix_valid moved 2 um north along the west edge, and the last east pin taken to the
# south end of the edge, which changes the east pins' order
foreach {name dx dy} [list pix_valid 0 [expr {2 * $dbu}]] {
    foreach pin [[$block findBTerm $name] getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            set shape [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        odb::dbBPin_destroy $pin
        set pin [odb::dbBPin_create [$block findBTerm $name]]
        lassign $shape x0 y0 x1 y1
        odb::dbBox_create $pin $layer [expr {$x0 + $dx}] [expr {$y0 + $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
        $pin setPlacementStatus PLACED
    }
}
set die [$block getDieArea]
set east {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMax] == [$die xMax]} {
                lappend east [list [$box yMin] $term $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
lassign [lindex [lsort -integer -index 0 $east] end] - term pin layer x0 y0 x1 y1
odb::dbBPin_destroy $pin
set pin [odb::dbBPin_create $term]
set height [expr {$y1 - $y0}]
odb::dbBox_create $pin $layer $x0 [expr {[$die yMin] + $dbu}] $x1 [expr {[$die yMin] + $dbu + $height}]
$pin setPlacementStatus PLACED

file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
