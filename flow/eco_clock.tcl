# Revision B: the slices' clock matched again to the top's registers on the extraction of
# the second ECO round's routed result, before the fixes of flow/eco_fix.tcl.
#
# The first round matches the slices against the registers' mean on the extraction of
# detailed routing (clock_balance::match_slices), then routes every wire again. In
# revb-route-9 the two rounds' reroutes left every slice early: the registers' mean moved
# 146 ps later at SS for the first round's six delay cells ahead of their root (117 ps
# expected from the chains' step), and the wire from slice_clock_root to slice_clock_west
# went from 183 to 113 ps at SS over the two rounds, so the slices stood 65 to 125 ps early at
# SS and 31 to 56 ps at FF against the mean, and the paths from the slices' outputs into the
# merge spine missed hold by 43 ps at SS and 41 at FF. The base's rounds left its slices
# within 35 ps at SS and 43 at FF in the same run (top-route-17), so this stage is revision
# B's only.
#
# Each slice's clock buffer (slice_clock_<slice>) is fed through delay cells placed beside it
# (the tree's and the first round's matches). Cells are added ahead of the buffer, or the
# chain's last cells taken away, by the count that leaves the largest difference from the
# registers' mean at FF or SS smallest. Only the short nets between the chain and the buffer
# change: the trunk wires stay as extracted, and every other cell stays where it is.
set checkpoint $::env(ECO_FROM)
set stage $::env(ECO_TO)
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set reports $out/reports
set block [ord::get_db_block]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The nets that the stage changes lose their extracted parasitics and are estimated from
# placement, as in flow/eco_fix.tcl.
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

set clock_balance::parasitics spef
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
    error "$stage: [llength $slices] slices, not 8"
}
set clock_balance::slice_offset [clock_balance::slice_insertion [lindex $slices 0] fast]
set clock_balance::slow_slice_offset [clock_balance::slice_insertion [lindex $slices 0] slow]
lassign [clock_balance::register_means clk_core] top_fast top_slow
lassign [clock_balance::chain_step] step slow_step
puts [format "%s: registers' mean %.1f ps at FF and %.1f at SS; a delay cell %.1f ps at FF and %.1f at SS" \
    $stage $top_fast $top_slow $step $slow_step]

# the delay cells that feed a slice's buffer, nearest first, each with its distance from the buffer
proc feed_chain {buffer} {
    set chain {}
    set iterm [$buffer findITerm A]
    lassign [$buffer getLocation] bx by
    while {1} {
        set net [$iterm getNet]
        set driver [clock_balance::driver_of $net]
        if {$driver eq "" || $driver eq "NULL" || ![string match clock_delay_* [$driver getName]]} break
        set loads 0
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                incr loads
            }
        }
        if {$loads != 1} break
        lassign [$driver getLocation] x y
        lappend chain [list $driver [expr {(abs($x - $bx) + abs($y - $by)) / 1000.0}]]
        set iterm [$driver findITerm A]
    }
    return $chain
}

set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set touched {}
global_route -start_incremental

set worst_before 0.0
set worst_after 0.0
set plan {}
foreach slice $slices {
    set buffer [$block findInst slice_clock_$slice]
    if {$buffer eq "NULL"} {
        error "$stage: no clock buffer slice_clock_$slice"
    }
    lassign [clock_balance::sink_arrival [[$block findInst $slice] findITerm clk_core]] fast slow
    set fast [expr {$fast - $top_fast}]
    set slow [expr {$slow - $top_slow}]
    # cells that can go: those of the chain beside the buffer (within 20 um)
    set removable 0
    foreach entry [feed_chain $buffer] {
        if {[lindex $entry 1] > 20.0} break
        incr removable
    }
    set best [list 0 [expr {max(abs($fast), abs($slow))}]]
    set worst_before [expr {max($worst_before, [lindex $best 1])}]
    for {set delta -$removable} {$delta <= 30} {incr delta} {
        set error [expr {max(abs($fast + $delta * $step), abs($slow + $delta * $slow_step))}]
        if {$error < [lindex $best 1] - 0.05} {
            set best [list $delta $error]
        }
    }
    lassign $best delta error
    set worst_after [expr {max($worst_after, $error)}]
    puts [format "%s: %s %+.1f ps at FF and %+.1f at SS from the registers' mean; %+d delay cells, about %.1f ps apart then" \
        $stage $slice $fast $slow $delta $error]
    dict set plan $slice $delta
}

foreach slice $slices {
    set delta [dict get $plan $slice]
    set buffer [$block findInst slice_clock_$slice]
    set input [$buffer findITerm A]
    if {$delta > 0} {
        dict set touched [[$input getNet] getName] 1
        clock_balance::insert_delay $input $delta
        dict set touched [[$input getNet] getName] 1
    }
    for {set index 0} {$index < -$delta} {incr index} {
        set net [$input getNet]
        set cell [clock_balance::driver_of $net]
        set feed [[$cell findITerm A] getNet]
        $input disconnect
        $input connect $feed
        dict set touched [$feed getName] 1
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
    }
}
puts [format "%s: slices at most %.1f ps from the registers' mean before, about %.1f after" $stage $worst_before $worst_after]

# Only the new cells move: every other cell is locked through legalization and gets its
# status back after it.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
}
check_placement
foreach slice $slices {
    lassign [clock_balance::sink_arrival [[$block findInst $slice] findITerm clk_core]] fast slow
    puts [format "%s: %s %+.1f ps at FF and %+.1f at SS from the registers' mean, new wires estimated" \
        $stage $slice [expr {$fast - $top_fast}] [expr {$slow - $top_slow}]]
}

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        if {[lrange [dict get $before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            incr moved
        }
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
if {$moved} {
    error "$stage: $moved kept cells moved in legalization"
}
puts "$stage: [dict size $touched] nets to route again: [lrange [dict keys $touched] 0 19]"
stage_report ${stage}_placed

global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
global_connect

# The router can stop on a pin without an access point (DRT-1231) on a net that the stage
# kept; revb-route-9's first attempt did so on u_subpixel.h_4[13]'s scan input, 40 um from the
# nearest new cell. The Makefile's second attempt then routes every signal net again, but
# keeps the clock wires that the stage did not change, the trunk among them.
if {[info exists ::env(ECO_REROUTE_SIGNALS)] && $::env(ECO_REROUTE_SIGNALS)} {
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL"} {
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
