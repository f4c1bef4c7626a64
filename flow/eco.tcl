set checkpoint detail_route
source $::env(FLOW_DIR)/open.tcl
set reports $out/reports
set block [ord::get_db_block]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# extracted parasitics at both corners
source $::env(FLOW_DIR)/extract.tcl
extract_routed routed
write_spef $out/detail_route.spef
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
    read_spef -corner $corner $out/detail_route.spef
}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use [get_lib_cells $dont_use_cells]
stage_report eco_before

# cells and places before the repair
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

global_route -start_incremental

# Sign-off holds the port registers to 47 ps of the mean clock arrival of all registers,
# and the bc_ input registers stand in the middle of the slice, where the register tree's
# leaves come 60 ps late.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
}

source $::env(FLOW_DIR)/clock_balance.tcl
source $::env(FLOW_DIR)/gate_feeds.tcl
set registers [clock_balance::port_registers]

if {[llength [string trim $::env(BLOCKS)]]} {
    # A level with slices balances its tree again here, on the extracted parasitics: the
    # slices against its registers' mean, clock gates of port registers behind long wires
    # through chains of repeaters, the port registers against their clock's mean, and leaves
    # that give more than 55 ps of slew at SS (sign-off allows 60 at TT) are split.
    set clock_balance::parasitics spef
    set slices {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend slices [$inst getName]
        }
    }
    set slices [lsort -dictionary $slices]
    set clock_balance::slice_offset [clock_balance::slice_insertion [lindex $slices 0] fast]
    set clock_balance::slow_slice_offset [clock_balance::slice_insertion [lindex $slices 0] slow]
    clock_balance::match_slices clk_core $slices
    foreach clock {clk_core cfg_clk} {
        set fed [clock_balance::gate_feeds $clock [dict values $registers] 20.0]
        clock_balance::port_groups $clock [lmap inst [dict values $registers] {expr {$inst in $fed ? [continue] : $inst}}] 20.0
        clock_balance::split_leaves $clock 55.0
    }
    # port delays count from the mean arrival of the tree as it now stands
    read_sdc $::env(FLOW_SDC)
    set_dont_use [get_lib_cells $dont_use_cells]
    # The top's long nets read up to 7% slower at sign-off than in this extraction. Every
    # signal wire is routed again after the repair, which moved the top's worst setup slack
    # by up to 30 ps (top-route-3), so setup is repaired to that margin.
    set slew_margin 20
    set setup_margin 30
} else {
    set arrivals {}
    foreach pin [sta::all_registers -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

    # Port registers off the mean are grouped by the leaf that clocks them. Each group gets a
    # buffer of its own at its centre, fed from the net up the leaf's branch whose arrival plus the
    # leaf's own delay comes closest to the mean.
    set groups {}
    dict for {name inst} $registers {
        set arrival [get_property [get_pins $name/CLK] arrival_max_rise]
        if {abs($arrival - $mean) > 20} {
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
        }
    }

    set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set index 0
    set moved 0
    dict for {leaf_name insts} $groups {
        set leaf [$block findNet $leaf_name]
        set driver ""
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
        set arrivals [lmap inst $insts {get_property [get_pins [$inst getName]/CLK] arrival_max_rise}]
        set arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
        set leaf_delay [expr {$arrival - [get_property [get_pins [$driver getName]/A] arrival_max_rise]}]

        # the branch from the leaf's input up to the root
        set choice ""
        set best_error [expr {abs($arrival - $mean) - 10}]
        set buffer $driver
        while {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
            set feed [[$buffer findITerm A] getNet]
            set estimate [expr {[get_property [get_pins [$buffer getName]/A] arrival_max_rise] + $leaf_delay}]
            if {abs($estimate - $mean) < $best_error} {
                set choice $feed
                set chosen $estimate
                set best_error [expr {abs($estimate - $mean)}]
            }
            set buffer ""
            foreach iterm [$feed getITerms] {
                if {[$iterm isOutputSignal]} {
                    set buffer [$iterm getInst]
                }
            }
        }
        if {$choice eq ""} {
            puts "port registers on $leaf_name: [llength $insts] at [format %.1f $arrival] ps, no better feed"
            continue
        }

        set x 0
        set y 0
        foreach inst $insts {
            lassign [$inst getLocation] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        set buffer [odb::dbInst_create $block $leaf_master port_clock_buffer_$index]
        $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block port_clock_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $choice
        foreach inst $insts {
            set pin [$inst findITerm CLK]
            $pin disconnect
            $pin connect $net
        }
        incr index
        incr moved [llength $insts]
        puts "port registers on $leaf_name: [llength $insts] at [format %.1f $arrival] ps, now from [$choice getName] at about [format %.1f $chosen] ps (mean [format %.1f $mean])"
    }
    puts "eco: [dict size $registers] port registers, $moved on $index new leaves"

    set slew_margin 10
    set setup_margin 5
}

# The margins cover the 4 to 6 ps by which hold inside a block reads worse in flat timing
# than alone, and the difference between this extraction and sign-off's.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin 8 -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement

# Count what the repair changed. The router here cannot route a few nets among the old
# wires (a million markers, then a crash), so every signal wire goes and all nets are routed
# again along the new guides.
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
        incr changed
    }
}
puts "eco: $changed cells new, resized or moved"
global_route -end_incremental -congestion_report_file $reports/eco.congestion.rpt
global_connect

if {$changed} {
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    detailed_route -output_drc $reports/eco.drc.rpt -drc_report_iter_step 5 -verbose 1
}
check_antennas -report_file $reports/eco.antenna.rpt

write_db $out/eco.odb
