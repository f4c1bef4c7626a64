set checkpoint global_place
source $::env(FLOW_DIR)/open.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_placement
estimate_parasitics -placement
stage_report legalized

# setup repair may use SLVT; the cells with most slack go back to LVT past the cap
repair_timing -setup -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
set returned [cap_slvt $::env(SLVT_SHARE)]
puts "slvt: $returned cells returned to LVT"
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
stage_report detail_place
write_db $out/detail_place.odb
write_verilog $out/detail_place.v
