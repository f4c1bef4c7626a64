source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/engine_settings.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set track 0.048

# slices, west to east in the order of their index
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "stereo_slice"} {
        lappend slices [list [$inst getName] $inst]
    }
}
set slices [lmap entry [lsort -dictionary -index 0 $slices] {lindex $entry 1}]
if {[llength $slices] != $slice_count} {
    error "expected $slice_count stereo_slice instances, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [expr {[$slice_master getWidth] / double($dbu)}]
set slice_height [expr {[$slice_master getHeight] / double($dbu)}]

lassign [engine_outline $slice_width $slice_height] base_width strip_edge height
set width [expr {$::env(VARIANT) eq "revb" ? $strip_edge : $base_width}]
puts "engine outline [format %.3f $width] x [format %.3f $height] um ([format %.2f [expr {$width / $height}]] to 1), base width [format %.3f $base_width]"

# two empty rows at the south and north edges keep the outer rails inside the die
set margin [expr {2 * $row_height}]
initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 $margin $width [expr {$height - $margin}]] \
    -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# slices on the M4 and M5 pitch, so that their pins meet the top's tracks
set pitch [expr {floor(($slice_width + $channel) / $track) * $track}]
set x [expr {ceil($west_margin / $track) * $track}]
set y [expr {ceil($spine_height / $track) * $track}]
foreach inst $slices {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0
    $inst setPlacementStatus FIRM
    set x [expr {$x + $pitch}]
}
set row_end [expr {$x - $pitch + $slice_width}]
if {$row_end > $strip_edge} {
    error "the slices end at [format %.3f $row_end] um, east of the strip at [format %.3f $strip_edge] um"
}

# rows stop 1 um short of the slices, leaving 10 um of rows in each channel
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1 -halo_width_y 1

source $::env(FLOW_DIR)/engine_pins.tcl

# The reset gates on pix_ready and res_valid and their own reset synchronizers are fixed
# beside their pins. The reset crosses half the outline from its pin to each of them and
# must drop the handshake within one core cycle less the 613 ps output budget.
set core [$block getCoreArea]
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set inset [expr {round(3.0 * $dbu)}]
foreach {port synchronizer} {pix_ready u_reset_sync_ready res_valid u_reset_sync_result} {
    set term [$block findBTerm $port]
    lassign [$term getFirstPinLocation] found pin_x pin_y

    # the gate's cone back to the first registers, then the synchronizer
    set cells {}
    set nets [list [$term getNet]]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
        set inputs {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isOutputSignal] || [[$inst getMaster] isSequential] || $inst in $cells} continue
                lappend cells $inst
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend inputs [$input getNet]
                    }
                }
            }
        }
        set nets $inputs
    }
    foreach inst [$block getInsts] {
        if {[string match "${synchronizer}.*" [$inst getName]]} {
            lappend cells $inst
        }
    }
    if {[llength $cells] < 4} {
        error "found only [llength $cells] cells of the $port reset gate"
    }

    # side by side in the row of the pin, from the edge inward
    set y [expr {[$core yMin] + (($pin_y - [$core yMin]) / $row) * $row}]
    set total 0
    # the test bypass term that both gates share stays with the first
    set cells [lmap inst $cells {expr {[$inst getPlacementStatus] eq "FIRM" ? [continue] : $inst}}]
    # a gap after each cell leaves room for the sizes that timing repair may choose
    set gap [expr {20 * $site}]
    foreach inst $cells {
        incr total [expr {[[$inst getMaster] getWidth] + $gap}]
    }
    if {$pin_x < [$core xMax] / 2} {
        set x [expr {[$core xMin] + $inset}]
    } else {
        set x [expr {[$core xMax] - $inset - $total}]
    }
    set x [expr {($x / $site) * $site}]
    foreach inst $cells {
        $inst setOrient [expr {(($y - [$core yMin]) / $row) % 2 ? "MX" : "R0"}]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        puts "$port: [$inst getName] ([[$inst getMaster] getName]) at [format %.3f [expr {$x / double($dbu)}]] [format %.3f [expr {$y / double($dbu)}]]"
        incr x [expr {[[$inst getMaster] getWidth] + $gap}]
    }
}

stage_report floorplan
write_db $out/floorplan.odb
write_verilog $out/floorplan.v
