set checkpoint scan
source $::env(FLOW_DIR)/open.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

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
