set checkpoint scan
source $::env(FLOW_DIR)/open.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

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
