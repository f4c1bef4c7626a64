set checkpoint global_route
source $::env(FLOW_DIR)/open.tcl
set reports $out/reports

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
detailed_route -output_drc $reports/detail_route.drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/detail_route.antenna.rpt

write_db $out/detail_route.odb
