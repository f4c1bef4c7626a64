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
