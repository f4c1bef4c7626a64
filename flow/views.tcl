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

source $::env(FLOW_DIR)/extract.tcl
extract_routed $corner
write_timing_model -library_name ${design}_$corner -cell_name $design $out/views/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/views/$design.lef
}
