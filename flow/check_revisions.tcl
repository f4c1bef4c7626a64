set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

proc load {path} {
    if {![file exists $path]} {
        puts "FAIL $path is missing"
        puts "revision check: 1 failures"
        exit 1
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

set base [load $::env(BASE_DB)]
set revb [load $::env(REVB_DB)]
set dbu [[[$base getDb] getTech] getDbUnitsPerMicron]
pass "read $::env(BASE_DB) and $::env(REVB_DB)"

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# each pin's shapes as {layer xmin ymin xmax ymax}, by port name, signal or supply
proc pin_shapes {block supply} {
    set found {}
    foreach term [$block getBTerms] {
        if {([$term getSigType] in {POWER GROUND}) != $supply} continue
        set shapes {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set found [$term getName] [lsort $shapes]
    }
    return $found
}

# outlines: same height, a full-height strip of 6% of the base width gone at the east
set base_die [$base getDieArea]
set revb_die [$revb getDieArea]
if {[$base_die xMin] != [$revb_die xMin] || [$base_die yMin] != [$revb_die yMin] || [$base_die yMax] != [$revb_die yMax]} {
    fail "outlines differ other than at the east edge: base [$base_die xMin] [$base_die yMin] [$base_die xMax] [$base_die yMax], revision B [$revb_die xMin] [$revb_die yMin] [$revb_die xMax] [$revb_die yMax]"
} else {
    pass "same west, south and north edges"
}
set strip [expr {100.0 * ([$base_die dx] - [$revb_die dx]) / [$base_die dx]}]
if {abs($strip - 6.0) > 0.5} {
    fail [format "east strip is %.2f%% of the base width, not 6%%" $strip]
} else {
    pass [format "east strip %.2f%% of the base width (%.3f of %.3f um)" $strip [um [expr {[$base_die dx] - [$revb_die dx]}]] [um [$base_die dx]]]
}

# pins: north, south and west in place and on their layers; east in the same order and at
# the same offsets along the new edge
set base_pins [pin_shapes $base 0]
set revb_pins [pin_shapes $revb 0]
set missing {}
foreach name [dict keys $base_pins] {
    if {![dict exists $revb_pins $name]} {
        lappend missing $name
    }
}
set extra {}
foreach name [dict keys $revb_pins] {
    if {![dict exists $base_pins $name]} {
        lappend extra $name
    }
}
if {[llength $missing] || [llength $extra]} {
    fail "ports differ: [llength $missing] only in the base ([lrange $missing 0 9]), [llength $extra] only in revision B ([lrange $extra 0 9])"
} else {
    pass "[dict size $base_pins] signal ports in both"
}
set counts {north 0 south 0 west 0 east 0}
set moved {}
set east_base {}
set east_revb {}
dict for {name shapes} $base_pins {
    if {![dict exists $revb_pins $name]} continue
    set other [dict get $revb_pins $name]
    if {![llength $shapes]} {
        lappend moved "$name has no shape in the base"
        continue
    }
    if {[llength $shapes] != [llength $other]} {
        lappend moved "$name has [llength $shapes] shapes in the base and [llength $other] in revision B"
        continue
    }
    foreach shape $shapes revb_shape $other {
        lassign $shape layer x0 y0 x1 y1
        lassign $revb_shape revb_layer revb_x0 revb_y0 revb_x1 revb_y1
        if {$x1 == [$base_die xMax]} {
            dict incr counts east
            # the same layer, depth and span, against the new edge
            if {$revb_layer ne $layer || $revb_x1 != [$revb_die xMax] || $revb_x1 - $revb_x0 != $x1 - $x0 \
                    || $revb_y0 != $y0 || $revb_y1 != $y1} {
                lappend moved "$name: base $shape, revision B $revb_shape"
            }
            lappend east_base [list $y0 $name]
            lappend east_revb [list $revb_y0 $name]
        } else {
            if {$x0 == [$base_die xMin]} {
                dict incr counts west
            } elseif {$y1 == [$base_die yMax]} {
                dict incr counts north
            } elseif {$y0 == [$base_die yMin]} {
                dict incr counts south
            } else {
                lappend moved "$name: base shape $shape is on no edge"
                continue
            }
            if {$revb_shape ne $shape} {
                lappend moved "$name: base $shape, revision B $revb_shape"
            }
        }
    }
}
if {[llength $moved]} {
    fail "[llength $moved] pin shapes differ:\n     [join [lrange $moved 0 19] "\n     "]"
} else {
    pass "pins unchanged: [dict get $counts north] north, [dict get $counts south] south, [dict get $counts west] west; [dict get $counts east] east at the same offsets along the new edge"
}
set order_base [lmap entry [lsort -integer -index 0 $east_base] {lindex $entry 1}]
set order_revb [lmap entry [lsort -integer -index 0 $east_revb] {lindex $entry 1}]
if {$order_base ne $order_revb} {
    fail "east pins in another order"
} else {
    pass "east pins in the same order, south to north"
}

# supply pins: every shape of the base west of the strip in place, and those that cross
# into the strip cut back to the new edge
set base_supply [pin_shapes $base 1]
set revb_supply [pin_shapes $revb 1]
dict for {name shapes} $base_supply {
    set kept [expr {[dict exists $revb_supply $name] ? [dict get $revb_supply $name] : {}}]
    set lost 0
    set inside 0
    set cut 0
    foreach shape $shapes {
        lassign $shape layer x0 y0 x1 y1
        if {$x0 >= [$revb_die xMax]} continue
        if {$x1 > [$revb_die xMax]} {
            incr cut
            set found 0
            foreach other $kept {
                lassign $other other_layer other_x0 other_y0 other_x1 other_y1
                if {$other_layer eq $layer && $other_x0 == $x0 && $other_y0 == $y0 && $other_y1 == $y1 && $other_x1 <= [$revb_die xMax]} {
                    set found 1
                    break
                }
            }
            if {!$found} {
                incr lost
            }
            continue
        }
        incr inside
        if {[lsearch -exact $kept $shape] < 0} {
            incr lost
        }
    }
    if {$lost || !$inside} {
        fail "$name: $lost of the base's [expr {$inside + $cut}] supply pin shapes west of the strip are missing or moved in revision B"
    } else {
        pass "$name: $inside supply pin shapes west of the strip in place, $cut cut back to the new edge"
    }
}

# slices: the same master, the same place and orientation, and nothing fixed in the strip
set slices 0
foreach inst [$base getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    incr slices
    set name [$inst getName]
    set other [$revb findInst $name]
    if {$other eq "NULL"} {
        fail "$name is missing from revision B"
        continue
    }
    set place [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    set revb_place [list [[$other getMaster] getName] [$other getLocation] [$other getOrient] [$other getPlacementStatus]]
    if {$place ne $revb_place} {
        fail "$name: base $place, revision B $revb_place"
    }
    if {[[$inst getBBox] xMax] > [$revb_die xMax]} {
        fail "$name reaches into the east strip"
    }
}
set blocks_revb 0
foreach inst [$revb getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr blocks_revb
    }
}
if {$blocks_revb != $slices} {
    fail "$slices hardened blocks in the base and $blocks_revb in revision B"
}

# the slice abstract that each database was built from
proc master_shapes {master} {
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach term [$master getMTerms] {
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
    foreach box [$master getObstructions] {
        set layer [$box getTechLayer]
        lappend shapes [list OBS [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [lsort $shapes]
}
set masters {}
foreach inst [$base getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set masters [[$inst getMaster] getName] 1
    }
}
foreach name [dict keys $masters] {
    set base_master [[$base getDb] findMaster $name]
    set revb_master [[$revb getDb] findMaster $name]
    if {$revb_master eq "NULL" || [master_shapes $base_master] ne [master_shapes $revb_master]} {
        fail "the abstract of $name differs between the two databases"
    } else {
        pass "$name: the same abstract in both ([llength [master_shapes $base_master]] shapes)"
    }
}
if {!$failures} {
    pass "$slices slices of the same master, in the same places and orientations, none in the east strip"
}

if {$failures} {
    puts "revision check: $failures failures"
    exit 1
}
puts "revision check: pass"
