source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/slice_settings.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# outline: the height is fixed by the top's row of slices, the width follows the cell area
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    if {[$master getName] eq $sram_master} {
        lappend macros $inst
    }
}
if {[llength $macros] != 4} {
    error "expected four $sram_master macros, found [llength $macros]"
}

# The slice's height is the one at which the top, a row of slices over the spine, comes to
# its aspect ratio with the slices clear of the east strip. Its row count keeps the core's
# north edge on the M4 pitch, so the pins of macros flush with it sit on tracks. Two empty
# rows at the south and north edges keep the outer rails and their vias inside the die.
source $::env(FLOW_DIR)/engine_settings.tcl
set core_area [expr {$cell_area / $::env(UTILIZATION)}]
set core_bottom [expr {$margin_rows * $row_height}]
for {set rows 606} {$rows < 2000} {incr rows 8} {
    set core_height [expr {$rows * $row_height}]
    set width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]
    set height [expr {$core_height + 2 * $core_bottom}]
    set row_length [expr {($west_margin + $slice_count * $width + ($slice_count - 1) * $channel) / (1 - $east_strip)}]
    if {$row_length <= $base_aspect * ($height + $spine_height + $north_margin)} break
}
set core_top [expr {$core_bottom + $core_height}]
puts "slice outline [format %.3f $width] x [format %.3f $height] um for [format %.1f $cell_area] um2 of cells and macros"

initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $core_bottom $width $core_top] -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# SRAM banks: the two halves of a bank share a chip enable and stand side by side, one in
# each stack, with the first bank at the north edge
set banks {}
foreach inst $macros {
    dict lappend banks [[$inst findITerm ce_in] getNet] $inst
}
if {[dict size $banks] == 2} {
    set rows_of_macros [lsort -command {apply {{a b} {string compare [[lindex $a 0] getName] [[lindex $b 0] getName]}}} [dict values $banks]]
} else {
    set rows_of_macros [list [lrange $macros 0 1] [lrange $macros 2 3]]
}
set macro_width [expr {[[[lindex $macros 0] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[lindex $macros 0] getMaster] getHeight] / double($dbu)}]
set level 0
foreach pair $rows_of_macros {
    incr level
    set y [expr {$core_top - $level * $macro_height - ($level - 1) * $bank_gap}]
    lassign [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $pair] west east
    # the west stack is mirrored so that its pins face the channel
    place_macro -macro_name [$west getName] -location [list 0 $y] -orientation MY
    place_macro -macro_name [$east getName] -location [list [expr {$width - $macro_width}] $y] -orientation R0
}
# the halo is a hard blockage, so that global placement keeps out of it too
set halo [expr {round($macro_halo * $dbu)}]
foreach inst $macros {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, 0)}] [expr {[$box yMin] - $halo}] \
        [expr {min([$box xMax] + $halo, round($width * $dbu))}] [expr {min([$box yMax] + $halo, round($core_top * $dbu))}]
}

# rows stop short of the macros by the halo
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(FLOW_DIR)/slice_pins.tcl

stage_report floorplan
write_db $out/floorplan.odb
write_verilog $out/floorplan.v
