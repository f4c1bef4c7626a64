read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set boxes [open $::env(PICTURE_BOXES) w]

set die [$block getDieArea]
puts $boxes "die [expr {[$die xMin] / double($units)}] [expr {[$die yMin] / double($units)}] [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]"

# one line an instance: its kind and its box in um
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match "fakeram*" [$master getName]]} {
        set kind sram
    } elseif {[$master isBlock]} {
        set kind block
    } elseif {[$master getType] eq "CORE_WELLTAP" || [$master isFiller]} {
        continue
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $boxes "$kind [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]"
}
close $boxes
