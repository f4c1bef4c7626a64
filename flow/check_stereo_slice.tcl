source $::env(FLOW_DIR)/slice_settings.tcl

# pins: edge and layer by interface
set sides {
    bc_* {south M5} rst_n {south M5} clk_core {south M5} scan_* {south M5} test_mode {south M5}
    win_* {south M5} lsum_* {south M5} hop_in_* {west M4} hop_out_* {east M4}
}
set heights {}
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
    set pins [$bterm getBPins]
    if {$want eq "" || [llength $pins] != 1} {
        fail "pin $name has no planned side or [llength $pins] shapes"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set edge [expr {[$box yMin] == [$die yMin] ? "south" : [$box xMin] == [$die xMin] ? "west" : [$box xMax] == [$die xMax] ? "east" : [$box yMax] == [$die yMax] ? "north" : "inside"}]
    if {[list $edge $layer] ne $want} {
        fail "pin $name is on $edge $layer, planned $want"
    }
    if {[regexp {^hop_(in|out)_(.*)$} $name -> direction rest]} {
        dict set heights $rest $direction [$box yMin]
    }
}
dict for {rest pair} $heights {
    if {[dict size $pair] != 2 || [dict get $pair in] != [dict get $pair out]} {
        fail "hop pins of $rest are not at one height"
    }
}
pass "pin sides, layers and hop heights"

# SRAMs: two stacks of two at the north, flush with the west and east edges, pins inward
set srams [lmap inst $macros {expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]}}]
if {[llength $srams] != 4} {
    fail "[llength $srams] $sram_master macros, planned four"
}
foreach inst $srams {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {[$box xMin] == [$core xMin]} {
        set want MY
    } elseif {[$box xMax] == [$core xMax]} {
        set want R0
    } else {
        fail "SRAM [$inst getName] is flush with neither side edge"
        continue
    }
    if {$orient ne $want} {
        fail "SRAM [$inst getName] is $orient, its pins must face the channel ($want)"
    }
    set from_top [expr {[$core yMax] - [$box yMax]}]
    if {$from_top != 0 && $from_top != [$box getDY] + round($bank_gap * $dbu)} {
        fail "SRAM [$inst getName] is not in the north stack"
    }
}
pass "SRAM stacks and orientation"

# keep-outs: no standard cell within the halo of an SRAM
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach sram $srams {
        set keep [$sram getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
if {$intruders} {
    fail "$intruders cells inside an SRAM halo"
} else {
    pass "SRAM halos clear"
}

# routing layers: signals, pins and supply within M5
set allowed {M1 M2 M3 M4 M5}
lassign [split $::env(SIGNAL_LAYERS) -] lowest highest
if {$highest ni $allowed} {
    fail "signal routing reaches $highest"
}
foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [expr {[$box isVia] ? "" : [[$box getTechLayer] getName]}]
            if {$layer ne "" && $layer ni $allowed} {
                fail "supply wire of [$net getName] on $layer"
                break
            }
        }
    }
}
pass "routing layers within M5"
puts "     outline [format %.3f $width] x [format %.3f $height] um"

# both top outlines that this slice gives, each within 4% of 2.4 and on its own side of it
source $::env(FLOW_DIR)/engine_settings.tcl
lassign [engine_outline $width $height] base_width revb_width top_height
foreach {revision top_width side} [list base $base_width 1 revb $revb_width -1] {
    set ratio [expr {$top_width / $top_height}]
    if {abs($ratio / 2.4 - 1) > 0.04 || $side * ($ratio - 2.4) < 0} {
        fail "$revision outline [format %.2f $ratio] to 1, not within 4% of 2.4 on its side"
    } else {
        pass "$revision outline [format %.3f $top_width] x [format %.3f $top_height] um, [format %.2f $ratio] to 1"
    }
}
