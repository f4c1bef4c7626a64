source $::env(FLOW_DIR)/engine_settings.tcl

# outline: each revision within 4% of 2.4 to 1
set ratio [expr {$width / $height}]
if {abs($ratio / 2.4 - 1) > 0.04} {
    fail "outline [format %.2f $ratio] to 1, more than 4% from 2.4"
} else {
    pass "outline [format %.3f $width] x [format %.3f $height] um, [format %.2f $ratio] to 1"
}

# pins: edge and layer by interface
set sides {
    pix_* {west M6} res_* {east M6} reg_* {north M7} cfg_clk {north M7} rst_cfg_n {north M7}
    clk_core {south M7} rst_core_n {south M7} scan_* {south M7} test_mode {south M7}
}
set misplaced 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    dict for {pattern side} $sides {
        if {[string match $pattern $name]} {
            set want $side
            break
        }
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set edge [expr {[$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {[list $edge [[$box getTechLayer] getName]] ne $want} {
        incr misplaced
        fail "pin $name is on $edge [[$box getTechLayer] getName], planned $want"
    }
}
if {!$misplaced} {
    pass "pin sides and layers"
}

# slices: one row west to east in index order, R0, channels of at most 12 um, nothing
# fixed east of 94% of the base width
set slices [lsort -dictionary -index 0 [lmap inst $macros {expr {[[$inst getMaster] getName] eq "stereo_slice" ? [list [$inst getName] $inst] : [continue]}}]]
if {[llength $slices] != $slice_count} {
    fail "[llength $slices] slices, planned $slice_count"
}
set strip_edge [expr {round(($::env(VARIANT) eq "revb" ? $width : $width * (1 - $east_strip)) * $dbu)}]
set previous ""
foreach entry $slices {
    set inst [lindex $entry 1]
    set box [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
        fail "slice [$inst getName] is [$inst getOrient]"
    }
    if {$previous ne ""} {
        set gap [expr {[$box xMin] - [$previous xMax]}]
        if {$gap < 0 || $gap > round($channel * $dbu) || [$box yMin] != [$previous yMin]} {
            fail "slice [$inst getName] is not in the row, [um $gap] um from its western neighbour"
        }
    }
    set previous $box
}
foreach inst $macros {
    if {[[$inst getBBox] xMax] > $strip_edge} {
        fail "macro [$inst getName] reaches into the east strip"
    }
}
pass "slice row, orientation, channels and east strip"

# routing layers: signals to M7, supply to M9
lassign [split $::env(SIGNAL_LAYERS) -] lowest highest
if {$highest ni {M2 M3 M4 M5 M6 M7}} {
    fail "signal routing reaches $highest"
} else {
    pass "signal routing within M7"
}
