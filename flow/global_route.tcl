set checkpoint cts
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set reports $out/reports

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) 0.25
pin_access
global_route -congestion_report_file $reports/global_route.congestion.rpt -verbose

estimate_parasitics -global_routing

# port delays from the tree's mean arrival, measured on the routed estimate
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use [get_lib_cells $dont_use_cells]
stage_report global_route_unrepaired

# Repairs on global-route parasitics, each round followed by legalization and rerouting of
# what moved. The second round catches nets that the first reroute lengthened. At the top
# it routes everything again rather than incrementally, since the incremental router's
# second round stopped there with an edge usage of 65535 (GRT-0229).
set full_second_round [llength [string trim $::env(BLOCKS)]]
foreach round {1 2} {
    set incremental [expr {$round == 1 || !$full_second_round}]
    if {$incremental} {
        global_route -start_incremental
    }
    if {$round == 1} {
        repair_design
    }
    repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
    repair_timing -hold -hold_margin 15 -max_utilization $::env(MAX_UTILIZATION)
    detailed_placement
    if {$incremental} {
        global_route -end_incremental -congestion_report_file $reports/global_route.congestion_$round.rpt
    } else {
        global_route -congestion_report_file $reports/global_route.congestion_$round.rpt
    }
    estimate_parasitics -global_routing
    stage_report global_route_round_$round
}
check_placement
global_connect

estimate_parasitics -global_routing
clock_report global_route
stage_report global_route
write_db $out/global_route.odb
