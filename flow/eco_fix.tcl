# Last fixes on the routed database, on the extraction of the routed result before it:
# registers whose clock pins still see too much slew get a buffer of their own, drivers over
# the slew bound are repaired, setup paths short of the margin are repaired, and hold paths
# short of the margin get delay cells ahead of their endpoints. Unlike the two rounds before it, this stage moves no cell that it did not
# add or resize, and routes again only the nets whose pins it changed: every other wire stays
# as extracted, so that the figures that it repairs on are the ones that the result has.
# It runs twice (ECO_FROM and ECO_TO name the databases), since the nets that the first pass
# changes are estimated, not extracted: in top-route-9 a path from u_slice7 to the spine that
# the first pass left at 14 ps of hold slack or more came out at 5.8 ps once routed.
set checkpoint $::env(ECO_FROM)
set stage $::env(ECO_TO)
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set reports $out/reports
set block [ord::get_db_block]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Nets that an edit creates or changes lose their extracted parasitics and are estimated from
# placement, with M2's resistance for signals (as in the second round) and M5's for clocks (as
# at the tree).
est::set_parasitics_src placement
set_wire_rc -signal -layer M2
set_wire_rc -clock -layer M5
foreach corner {slow fast} {
    read_spef -corner $corner $out/$checkpoint.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use [get_lib_cells $dont_use_cells]
stage_report ${stage}_before

# every instance's master, location and status, and every net's pins, before the edits
proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {concat [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK}} {
        dict set pins_before [$net getName] [net_pins $net]
    }
}

global_route -start_incremental

# Registers whose clock pins see more than the limit of slew at SS: on a leaf, the leaf is
# split as in the second round; on a trunk net, which also drives buffers, the net's registers
# get a buffer of their own at their centre, fed from the same net. top-route-7 left five
# registers on a trunk net behind a BUFx16f at 78 ps of clock slew at TT.
set clock_limit 55.0
set clock_balance::parasitics spef
set rehung 0
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    if {[catch {clock_balance::tree_nets $clock} nets]} {
        puts "$stage: $clock has no tree here ($nets)"
        continue
    }
    clock_balance::split_leaves $clock $clock_limit
    foreach net [clock_balance::tree_nets $clock] {
        set registers {}
        set others 0
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[$inst getMaster] ne "NULL" && ![[$inst getMaster] isBlock] && [clock_balance::is_register $inst]} {
                set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
                lappend registers $iterm
            } else {
                incr others
            }
        }
        if {$worst <= $clock_limit || !$others || ![llength $registers]} continue
        set x 0
        set y 0
        foreach iterm $registers {
            lassign [[$iterm getInst] getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        while {[$block findInst clock_rehang_$rehung] ne "NULL" || [$block findNet clock_rehang_net_$rehung] ne "NULL"} {
            incr rehung
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] clock_rehang_$rehung]
        $buffer setLocation [expr {$x / [llength $registers]}] [expr {$y / [llength $registers]}]
        $buffer setPlacementStatus PLACED
        set leaf [odb::dbNet_create $block clock_rehang_net_$rehung]
        $leaf setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $leaf
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $leaf
        }
        puts [format "%s: %s: %d registers on trunk net %s (%.1f ps of slew at SS) on a buffer of their own" \
            $stage $clock [llength $registers] [$net getName] $worst]
        incr rehung
    }
}
read_sdc $::env(FLOW_SDC)
set_dont_use [get_lib_cells $dont_use_cells]

# slew, capacitance and fanout on the extracted wires, with a margin for the wires that the
# changed nets get
repair_design -slew_margin 10

# A pass with ECO_HOLD=0 stops here: it repairs clock slew and drivers alone, after a pass
# whose router had to route every net again (see the Makefile).
set repair_hold [expr {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD)}]

# Setup paths short of 5 ps get the rounds' setup repair once more, on the extracted wires.
# The second round repairs on estimated wires with a 30 ps margin, and top-route-11 still
# came to this stage at -8.4 ps at SS: a merge-tree select net of 84 loads, routed again in
# that round, took 185 ps to its farthest load. The hold repair below then starts from the
# setup slack that this leaves.
# Delay cells stay out of it: their hold would have to be mended again below. It removes no
# buffer: in top-route-15's second pass the buffer removal move crashed the repair (signal 11
# in the resizer's slew estimate after a removal, Resizer::stitchTrees), at -8.8 ps on
# u_merge.tree1[3].best[67].
if {$repair_hold} {
    set delay_cells [get_cells -quiet -regexp {hold[0-9]+|hold_delay_[0-9]+|eco_delay_[0-9]+}]
    if {[llength $delay_cells]} {
        set_dont_touch $delay_cells
    }
    repair_timing -setup -setup_margin 5 -skip_buffer_removal -max_utilization $::env(MAX_UTILIZATION)
    if {[llength $delay_cells]} {
        unset_dont_touch $delay_cells
    }
}

# Paths from a slice are told by their start pin.
proc on_block {pin} {
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL"} {
        return 0
    }
    return [[$inst getMaster] isBlock]
}

# Hold paths short of the margin get a delay cell ahead of their pin nearest the endpoint that
# has 25 ps of setup slack, up to eight a path, as in the second round. Where no pin has 25 ps
# but one has 21, an SLVT BUFx2 goes there instead: it costs about 19 ps at SS against the LVT
# cell's 22 for about the same 10 ps of hold at FF. top-route-12's west input registers had a
# window of only 22 to 26 ps between setup at SS and hold at FF (their clock comes off a long
# trunk wire), and missed hold by up to 3.8 ps with 23 to 26 ps of setup slack. Paths from a slice's
# outputs take a wider margin: flat timing of top-route-7, with the slice's own netlist and
# wires, read the paths from u_slice7's winner outputs to the spine 7.4 ps worse at FF than
# the slice's timing view did (-11.1 against -3.7 ps).
set hold_margin 6.0
set block_hold_margin 14.0
proc from_block {path} {
    return [on_block [get_property $path startpoint]]
}
set mended 0
set passed {}
set added {}
for {set round 0} {$repair_hold && $round < 1000} {incr round} {
    set end ""
    foreach path [find_timing_paths -path_delay min -slack_max $block_hold_margin -group_path_count 1000 -endpoint_path_count 1] {
        set margin [expr {[from_block $path] ? $block_hold_margin : $hold_margin}]
        if {[get_property $path slack] < $margin && [get_full_name [get_property $path endpoint]] ni $passed} {
            set end $path
            break
        }
    }
    if {$end eq ""} break
    set name [get_full_name [get_property $end endpoint]]
    dict incr added $name
    set choice ""
    set fallback ""
    set start [get_full_name [get_property $end startpoint]]
    foreach pin [[$end path] pins] {
        if {[get_full_name $pin] eq $start} break
        if {[$pin is_driver] || [catch {sta::sta_to_db_inst [get_cells -of_objects $pin]} inst]} continue
        set setup [get_property $pin slack_max]
        if {$setup >= 25.0} {
            set choice $pin
            set cell BUFx2_ASAP7_75t_L
            break
        }
        if {$setup >= 21.0 && $fallback eq ""} {
            set fallback [list $pin $inst]
        }
    }
    if {$choice eq "" && $fallback ne ""} {
        lassign $fallback choice inst
        set cell BUFx2_ASAP7_75t_SL
    }
    if {$choice eq "" || [dict get $added $name] > 8} {
        lappend passed $name
        continue
    }
    while {[$block findInst eco_delay_$mended] ne "NULL" || [$block findNet eco_delay_net_$mended] ne "NULL"} {
        incr mended
    }
    insert_buffer -buffer_cell $cell -net [get_full_name [get_nets -of_objects $choice]] -load_pins [list [get_full_name $choice]] \
        -location [lmap coordinate [$inst getLocation] {ord::dbu_to_microns $coordinate}] \
        -buffer_name eco_delay_$mended -net_name eco_delay_net_$mended
    incr mended
}
puts "$stage: $mended delay cells added; [llength $passed] endpoints left: [lrange $passed 0 9]"

# Only new, resized and moved cells move: every other cell is locked through legalization and gets
# its status back after it.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]] \
        && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
}
check_placement

# the nets to route again: new nets, nets whose pins changed, and every net of a new, resized
# or moved cell
set changed_cells 0
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set touched $name 1
    }
}
puts "$stage: $changed_cells cells new, resized or moved; [dict size $touched] nets to route again"
stage_report ${stage}_placed

global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
global_connect

# The router can stop on a pin of a kept net that has no access point in the worker that
# reaches it (DRT-1231). On revision B it did so in three attempts, on a new pin each time,
# after the failing pins' nets had been routed again, so the Makefile's second attempt routes
# every signal net again instead, as the two rounds before this stage do.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
    puts "$stage: every signal net routed again (DRT-1231 before)"
}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {[dict size $touched]} {
    detailed_route -output_drc $reports/$stage.drc.rpt -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $reports/$stage.antenna.rpt

write_db $out/$stage.odb
