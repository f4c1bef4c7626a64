set checkpoint detail_place
source $::env(FLOW_DIR)/open.tcl
set corner $::env(VIEW_CORNER)

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
