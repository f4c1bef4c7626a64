set checkpoint $::env(FINAL_FROM)
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set reports $out/reports

# The last setup misses go by flavour swaps on the worst path, LVT to SLVT of the same
# footprint, which need no new routing. Clock buffers keep their flavour. The parasitics
# come from a session of their own, because extraction drops the router's patches from the
# database. Timing is the sign-off's functional mode, where scan_en is held.
foreach corner {slow fast} {
    read_spef -corner $corner $out/$checkpoint.spef
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set swapped 0
for {set round 0} {$round < 2000} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 1 -slack_max 3]
    if {![llength $ends]} break

    # the slowest LVT stage of the path, walked from its start
    set pins [lreverse [[[lindex $ends 0] path] pins]]
    set choice ""
    set longest 0
    for {set index 1} {$index < [llength $pins]} {incr index} {
        set pin [lindex $pins $index]
        if {[catch {
            set inst [$pin instance]
            set name [get_name $inst]
            set cell [get_name [$inst liberty_cell]]
            set delay [expr {[get_property $pin arrival_max_fall] - [get_property [lindex $pins [expr {$index - 1}]] arrival_max_fall]}]
        }]} continue
        if {![$pin is_driver] || ![string match *_ASAP7_75t_L $cell] || [string match *DF* $cell] || [string match ICG* $cell]} continue
        if {[string match clkbuf* $name] || [string match delaybuf* $name] || [string match *clock_buffer* $name]} continue
        if {$delay > $longest} {
            set longest $delay
            set choice $name
            set choice_cell $cell
        }
    }
    if {$choice eq ""} break
    replace_cell $choice [string range $choice_cell 0 end-1]SL
    incr swapped
}
puts "flavour swaps: $swapped"
stage_report swapped

# Hold paths short of 2 ps go the other way, SLVT back to LVT on their data cells, one cell
# at a time, while the cell keeps 3 ps of setup slack. A swap moves a path by 1 to 2 ps at FF,
# which a delay cell (10 ps at FF, 19 to 22 ps at SS) cannot: top-route-13's west input
# registers had 19 to 23 ps between their setup slack at SS and their hold slack at FF.
set restored 0
set tried {}
for {set round 0} {$round < 200} {incr round} {
    # the candidates first, since a swap retimes the design under the paths found
    set candidates {}
    foreach end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 2] {
        set cells {}
        foreach pin [[$end path] pins] {
            if {[catch {
                set inst [$pin instance]
                set cell [get_name [$inst liberty_cell]]
            }]} continue
            if {![$pin is_driver] || ![string match *_ASAP7_75t_SL $cell] || [string match *DF* $cell] || [string match ICG* $cell]} continue
            lappend cells $inst
        }
        lappend candidates [list [get_property $end endpoint] [get_property $end slack] $cells]
    }
    set found 0
    foreach candidate $candidates {
        lassign $candidate endpoint before cells
        foreach inst $cells {
            set name [get_name $inst]
            if {$name in $tried} continue
            lappend tried $name
            set cell [get_name [$inst liberty_cell]]
            replace_cell $name [string range $cell 0 end-2]L
            set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
            if {[get_property $output slack_max] < 3.0 || [get_property $endpoint slack_min] <= $before} {
                replace_cell $name $cell
                continue
            }
            incr restored
            set found 1
            break
        }
        if {$found} break
    }
    if {!$found} break
}
puts "flavour swaps for hold: $restored"
stage_report hold_swapped

# Fill without decap: decap cells added after routing can break spacing to the wires.
filler_placement [concat {*}[lmap flavour {L SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
check_placement
global_connect

check_antennas -report_file $reports/final.antenna.rpt

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# one extraction, read into both corners
source $::env(FLOW_DIR)/extract.tcl
extract_routed routed
write_spef $out/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}

# port delays from the tree's mean arrival, measured on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
clock_report final
report_design_area
stage_report final
