set checkpoint scan
source $::env(FLOW_DIR)/open.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# The broadcast's final stage has one copy for each pair of slices (cells PAIR_COPIES[k].*),
# which belongs under its pair. Global placement puts a copy anywhere on the line between the
# shared stage before it and its two slices: in the first placement of the kept copies it left
# revision B's copy 3 under u_slice5, 78 um west of u_slice6's pins and 165 um of u_slice7's.
# Each cell of a copy goes to the mean of the slice pins that its output reaches, 2 um below
# them, and the copy's clock gate to the mean of its registers; detailed placement legalizes.
if {$::env(PAIR_COPIES) ne ""} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set moved 0
    # instance names carry escaped brackets, u_broadcast.copy\[0\].valid
    set copies {}
    foreach inst [$block getInsts] {
        if {[regexp "^[string map {. \\.} $::env(PAIR_COPIES)]\\\[(\[0-9\]+)\\\]\\." [string map {\\ {}} [$inst getName]] -> copy]} {
            dict lappend copies $copy $inst
        }
    }
    for {set copy 0} {[dict exists $copies $copy]} {incr copy} {
        set cells [dict get $copies $copy]
        set targets {}
        set gates {}
        foreach inst $cells {
            # slice pins behind the cell's outputs, through the inverters and buffers that
            # synthesis put after an inverting flop; those move with the cell
            set xs {}
            set ys {}
            set followers {}
            set drivers [list $inst]
            for {set depth 0} {$depth < 4 && [llength $drivers]} {incr depth} {
                set next {}
                foreach driver $drivers {
                    foreach iterm [$driver getITerms] {
                        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
                        foreach load [[$iterm getNet] getITerms] {
                            if {![$load isInputSignal]} continue
                            set cell [$load getInst]
                            if {[[$cell getMaster] getType] eq "BLOCK"} {
                                lassign [$load getAvgXY] found x y
                                if {$found} {
                                    lappend xs $x
                                    lappend ys $y
                                }
                            } elseif {[regexp {^(INV|BUF|HB)} [[$cell getMaster] getName]] && $cell ni $followers} {
                                lappend followers $cell
                                lappend next $cell
                            }
                        }
                    }
                }
                set drivers $next
            }
            if {[llength $xs]} {
                set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
                set y [expr {[tcl::mathfunc::min {*}$ys] - 2 * $units}]
                foreach cell [list $inst {*}$followers] {
                    $cell setLocation $x $y
                    incr moved
                }
                lappend targets $x $y
            } else {
                lappend gates $inst
            }
        }
        if {![llength $targets]} {
            error "pair copies: $::env(PAIR_COPIES)\[$copy\] drives no slice pin"
        }
        set x_sum 0
        set y_sum 0
        foreach {x y} $targets {
            incr x_sum $x
            incr y_sum $y
        }
        set count [expr {[llength $targets] / 2}]
        foreach inst $gates {
            $inst setLocation [expr {$x_sum / $count}] [expr {$y_sum / $count}]
            incr moved
        }
        puts [format "pair copies: %s\[%d\], %d cells under x %.1f um" $::env(PAIR_COPIES) $copy [llength $cells] [expr {$x_sum / $count / double($units)}]]
    }
    if {$copy != 4 || [dict size $copies] != 4} {
        error "pair copies: copies [dict keys $copies] of $::env(PAIR_COPIES) found, not 0 to 3"
    }
    puts "pair copies: $moved cells moved"
}

# Output ports that miss setup on the placement estimate get their worst path's register and
# gates moved to the pin, and the path's buffers taken out for the repair below to place again.
# Global placement follows a register's input cone: in clean-2 it put the register behind
# pix_ready 500 um from its pin in revision B, and the path, which the 613 ps output delay
# leaves 302 ps, still missed by 16.8 ps after every repair. The slice keeps its signed-off
# placement (no setting).
if {$::env(PORT_REGISTER_UM) ne ""} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    estimate_parasitics -placement
    set path_buffers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} continue
        if {[string match scan_out* [$bterm getName]]} continue

        # the pin's centre, pulled inside the core
        set box [[lindex [$bterm getBPins] 0] getBBox]
        set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2 * $units)}]
        set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 2 * $units)}]

        # Paths from input ports, such as the reset's assertion path, run through shared
        # broadcast buffers and are left alone.
        foreach path [find_timing_paths -to [get_ports [$bterm getName]] -path_delay max -group_path_count 1] {
            set slack [get_property $path slack]
            set points [get_property $path points]
            if {$slack >= 0 || [get_property [get_property [lindex $points 0] pin] is_port]} continue
            foreach point $points {
                set pin [get_property $point pin]
                if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {[$inst getPlacementStatus] ni {PLACED SUGGESTED}} continue
                if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                    dict set path_buffers [$inst getName] $inst
                    continue
                }
                lassign [$inst getLocation] inst_x inst_y
                set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($units)}]
                if {$distance <= $::env(PORT_REGISTER_UM)} continue
                $inst setLocation $x $y
                puts [format "%s: %s moved %.1f um to its pin (%.1f ps)" [$bterm getName] [$inst getName] $distance $slack]
            }
        }
    }
    # a buffer's loads go over to its input net
    dict for {name buffer} $path_buffers {
        set output [$buffer findITerm Y]
        set net [$output getNet]
        if {[llength [$net getBTerms]]} continue
        set input_net [[$buffer findITerm A] getNet]
        foreach load [$net getITerms] {
            if {$load eq $output} continue
            $load disconnect
            $load connect $input_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
    }
    puts "port paths: [dict size $path_buffers] buffers taken out"
}

source $::env(FLOW_DIR)/scan_stitch.tcl

# port buffers, then slew, capacitance and fanout
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design

# Legalize here, so that the placement that CI checks already keeps out of the SRAM halos;
# the detailed placement stage legalizes again after timing repair.
detailed_placement
global_connect

stage_report global_place
write_db $out/global_place.odb
