set checkpoint detail_place
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clock_balance.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# The tree builder puts the slices and the clock gates on one macro tree and pads every
# register branch with delay buffers against the slices' insertion, which spread clk_core
# over 230 ps. The slices come off the net here and are fed below, once the registers'
# tree stands.
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices [$inst getName]
        [$inst findITerm clk_core] disconnect
    }
}
set slices [lsort -dictionary $slices]

# registers' tree, clock gates at the same level count as free registers
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -no_insertion_delay -repair_clock_nets -dont_use_dummy_load

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement
clock_balance::report_arrivals tree

# The targets are the arrivals that all but the latest 0.5% of the top's registers reach,
# at FF and SS. A slice's registers sit on average this far behind its clock pin, as its
# views stage measured them on its extracted parasitics.
set clock_balance::slice_offset [clock_balance::slice_insertion [lindex $slices 0] fast]
set clock_balance::slow_slice_offset [clock_balance::slice_insertion [lindex $slices 0] slow]
clock_balance::feed_slices $slices
estimate_parasitics -placement
clock_balance::report_arrivals slices

# Branches that arrive early get delay cells ahead of them. Two passes: the second
# corrects what the first estimated.
foreach pass {1 2} {
    foreach clock {clk_core cfg_clk} {
        set fast [clock_balance::quantile $clock 0.995 0]
        set slow [clock_balance::quantile $clock 0.995 1]
        clock_balance::balance $clock $fast $slow 25.0
    }
}
# The branches are balanced to their latest sink, the slices to the top's registers' mean.
clock_balance::match_slices clk_core $slices
clock_balance::report_arrivals balanced

global_connect
detailed_placement
estimate_parasitics -placement

# port delays now count from the balanced tree's mean arrival
read_sdc $::env(FLOW_SDC)
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement
stage_report tree

repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
# Slices and top registers share no clock path, so the derates count in full on each
# interface path and about 3,300 of them need hold buffers. The buffer limit is raised.
repair_timing -hold -hold_margin 15 -max_buffer_percent 60 -max_utilization $::env(MAX_UTILIZATION)
set returned [cap_slvt $::env(SLVT_SHARE)]
puts "slvt: $returned cells returned to LVT"
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_report.tcl
clock_report cts
stage_report cts
write_db $out/cts.odb
