set checkpoint eco
source $::env(FLOW_DIR)/open.tcl
set reports $out/reports
set block [ord::get_db_block]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The first round edits the clock tree and repairs against parasitics that the edited and
# new nets no longer have, so its hold and slew repairs miss on those nets. This round
# repairs again on the extraction of its routed result.
source $::env(FLOW_DIR)/extract.tcl
extract_routed routed
write_spef $out/eco_round1.spef
# At a level with slices, nets that an edit or a repair changes lose their extracted
# parasitics. With placement as the estimator's source they get estimated wires instead of
# none (EST-0027), and a full estimate_parasitics here would stop the repairs with EST-0104
# after the clock edits. The estimate takes M2's resistance, the highest of the signal
# layers, since with the platform's average the repair left spine nets whose far pins read
# at least a third more slew at sign-off than its bound. The slice was signed off without
# either setting.
if {[llength [string trim $::env(BLOCKS)]]} {
    est::set_parasitics_src placement
    set_wire_rc -signal -layer M2
}
foreach corner {slow fast} {
    read_spef -corner $corner $out/eco_round1.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use [get_lib_cells $dont_use_cells]
stage_report eco_hold_before

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# At a level with slices, port registers that the first round's reroute left more than 20 ps
# off their clock's mean are grouped again (top-route-6 left the west input registers 37 to
# 43 ps late at FF, where they missed hold), and leaves whose registers still see more than
# 55 ps of clock slew at SS are split. A port registers' clock gate is fed again here only
# where no delay cells ahead of it would do, so that the first round's chains stay.
if {[llength [string trim $::env(BLOCKS)]]} {
    source $::env(FLOW_DIR)/clock_balance.tcl
    source $::env(FLOW_DIR)/gate_feeds.tcl
    set clock_balance::parasitics spef
    set registers [clock_balance::port_registers]
    foreach clock {clk_core cfg_clk} {
        set fed [clock_balance::gate_feeds $clock [dict values $registers] 20.0 0]
        clock_balance::port_groups $clock [lmap inst [dict values $registers] {expr {$inst in $fed ? [continue] : $inst}}] 20.0
        clock_balance::split_leaves $clock 55.0
    }
    read_sdc $::env(FLOW_SDC)
    set_dont_use [get_lib_cells $dont_use_cells]
}

# at the top, the same setup margin as in the first round against the second reroute
set setup_margin [expr {[llength [string trim $::env(BLOCKS)]] ? 30 : 5}]
repair_design -slew_margin 20
repair_timing -setup -setup_margin $setup_margin -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin 8 -max_utilization $::env(MAX_UTILIZATION)

# The repair leaves some endpoints short of the margin (RSZ-0064), the port registers among
# them, whose D pin also takes the synchronous reset. Each such path gets a delay cell ahead
# of its pin nearest the endpoint that has 25 ps of setup slack, up to eight a path.
set mended 0
set passed {}
set added {}
for {set round 0} {$round < 400} {incr round} {
    set end ""
    foreach path [find_timing_paths -path_delay min -slack_max 8.0 -group_path_count 200 -endpoint_path_count 1] {
        if {[get_full_name [get_property $path endpoint]] ni $passed} {
            set end $path
            break
        }
    }
    if {$end eq ""} break
    set name [get_full_name [get_property $end endpoint]]
    dict incr added $name
    set choice ""
    set start [get_full_name [get_property $end startpoint]]
    # the path's pins from its endpoint back, to its startpoint and no further into the clock tree
    foreach pin [[$end path] pins] {
        if {[get_full_name $pin] eq $start} break
        if {[$pin is_driver] || [catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} continue
        if {[get_property $pin slack_max] >= 25.0} {
            set choice $pin
            break
        }
    }
    if {$choice eq "" || [dict get $added $name] > 8} {
        lappend passed $name
        continue
    }
    set location [$inst getLocation]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $choice]] -load_pins [list [get_full_name $choice]] \
        -location [lmap coordinate $location {ord::dbu_to_microns $coordinate}] \
        -buffer_name hold_delay_$mended -net_name hold_delay_net_$mended
    incr mended
}
puts "eco_hold: $mended delay cells added; [llength $passed] endpoints left: [lrange $passed 0 9]"
report_worst_slack -min -digits 1
detailed_placement
check_placement

set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
puts "eco_hold: $changed cells new, resized or moved"
global_route -end_incremental -congestion_report_file $reports/eco_hold.congestion.rpt
global_connect

# every signal wire goes again, as in the first round
if {$changed} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $reports/eco_hold.drc.rpt -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $reports/eco_hold.antenna.rpt

write_db $out/eco_hold.odb
