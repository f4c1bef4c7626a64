source $::env(FLOW_DIR)/asap7.tcl
set design $::env(DESIGN)
set out $::env(OUT)
set_thread_count $::env(THREADS)
read_db $out/final.odb

# one corner a session, because with several loaded the fast view gets the slow delays
set corner $::env(VIEW_CORNER)
define_corners $corner
foreach lib [kit_liberty [dict get {slow SS fast FF typical TT} $corner]] {
    read_liberty $lib
}
read_liberty $sram_liberty

# The flow SDC sets no driving cell on the clock port, whose delay would otherwise be
# counted into every arc of the view.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# The extraction reaches the timer only through a SPEF: without it the view has no wires.
source $::env(FLOW_DIR)/extract.tcl
extract_routed $corner
write_spef $out/views/${design}_$corner.spef
read_spef $out/views/${design}_$corner.spef
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> bare] || $bare > 200} {
    puts "views: the extraction left drivers without parasitics:\n$annotation"
    exit 1
}
puts "views: $bare drivers without parasitics (unloaded outputs)"

write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}

# The registers' mean clock insertion from the clock pin, early and late, for the level
# above's tree. SRAMs and clock gates count as no registers, as in the flat timing check.
set early {}
set late {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq $sram_master || [string match ICG* $cell]} continue
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    foreach {property list} {arrival_min_rise early arrival_max_rise late} {
        set time [get_property $pin $property]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            puts "views: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        lappend $list $time
    }
}
if {[llength $early] < 100} {
    puts "views: only [llength $early] registers on clk_core"
    exit 1
}
set handle [open $out/views/${design}_$corner.insertion w]
puts $handle [format "clk_core %s registers %d early_mean_ps %.1f late_mean_ps %.1f" $corner [llength $early] \
    [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]]
close $handle
puts [exec cat $out/views/${design}_$corner.insertion]
