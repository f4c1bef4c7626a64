# The slices' clock trunk held to the slew limit on the extraction of the first pass of
# flow/eco_fix.tcl, before its second pass.
#
# The slices' tree (clock_balance::feed_slices) is one BUFx12 at the port, one for each half
# of the row and one below each slice. The root's net runs about 200 um west and 150 um east
# along the spine, and neither the repairs (repair_design leaves clock nets alone) nor the
# clock stages buffer it. The ECO rounds route every wire again, and in top-route-17 the
# net came out of them with 27 um of M3 up from the root and 45 um of M2 on its east half:
# slice_clock_west's input saw 345 ps of slew at SS on the extraction of the third stage's
# first pass (the kit's limit is 320 ps), and sign-off's electrical check failed on it.
#
# A net of the slices' tree whose loads see more than the limit less 10% at SS gets a
# BUFx12 (slice_clock_<load>_feed) for its load with the worst slew, at the corner of the L
# from the driver to that load, where the builder's wire turns; the load's part of the wire
# moves to it. Since the part of the wire that each branch keeps is known, the split is
# timed on the extraction with that wire divided at the branch point (flow/split_spef.py),
# before any edit. A split moves the slices' clock: the branch behind the new buffer loses
# the resistance and the load that slowed it, and the other branch half of its net's load.
# Each branch then gets delay cells ahead of it, by the count that keeps the worst hold
# slack of the paths into and out of its slices highest, at FF and at SS, with the paths'
# slack read before the edit and moved by the change of the slices' clock. Only the split
# net, the new buffer's and the delay cells' nets are routed again; every other wire stays.
set checkpoint $::env(ECO_FROM)
set stage $::env(ECO_TO)
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clock_balance.tcl
set reports $out/reports
set block [ord::get_db_block]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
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

# the kit Liberty's max_transition, which sign-off holds every pin to, less the 10% margin of
# the repairs
set slew_limit 320.0
set slew_bound [expr {0.9 * $slew_limit}]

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

proc pin_of {iterm} {
    return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# each slice's way up its tree to slice_clock_root: the load pins that its clock passes, from
# the slice up
set root [$block findInst slice_clock_root]
if {$root eq "NULL"} {
    error "$stage: no slice_clock_root"
}
set ways {}
foreach slice $slices {
    set iterm [[$block findInst $slice] findITerm clk_core]
    set way {}
    for {set depth 0} {$depth < 64} {incr depth} {
        lappend way $iterm
        set driver [clock_balance::driver_of [$iterm getNet]]
        if {$driver eq "" || $driver eq "NULL"} {
            error "$stage: $slice's clock has no driver at [[$iterm getNet] getName]"
        }
        if {$driver eq $root} break
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            error "$stage: $slice's clock passes [$driver getName], which is not a buffer"
        }
    }
    if {$driver ne $root} {
        error "$stage: $slice's clock does not reach slice_clock_root"
    }
    dict set ways $slice $way
}

# the nets of the tree with a load over the bound at SS
set over {}
foreach slice $slices {
    foreach iterm [dict get $ways $slice] {
        set net [$iterm getNet]
        set slew [get_property [pin_of $iterm] slew_max]
        if {$slew > $slew_bound} {
            set name [$net getName]
            if {![dict exists $over $name] || [lindex [dict get $over $name] 1] < $slew} {
                dict set over $name [list $iterm $slew]
            }
        }
    }
}
if {[dict size $over] == 0} {
    puts [format "%s: no load of the slices' tree over %.0f ps of slew at SS; nothing changed" $stage $slew_bound]
    write_db $out/$stage.odb
    exit
}
if {[dict size $over] > 1} {
    error "$stage: [dict size $over] nets of the slices' tree over the bound ([dict keys $over]); the stage splits one"
}
set net_name [lindex [dict keys $over] 0]
lassign [dict get $over $net_name] load worst
set net [$block findNet $net_name]
set driver [clock_balance::driver_of $net]
set load_name [[$load getInst] getName]
puts [format "%s: %s/%s sees %.1f ps of slew at SS on %s (bound %.0f)" $stage $load_name [[$load getMTerm] getName] $worst $net_name $slew_bound]

# the slices behind each load of the net
set groups {}
foreach slice $slices {
    foreach iterm [dict get $ways $slice] {
        if {[$iterm getNet] eq $net} {
            dict lappend groups [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $slice
        }
    }
}

# before the edit: each slice's clock, and the worst hold slack of the paths into and out of it
set before {}
foreach slice $slices {
    lassign [clock_balance::sink_arrival [[$block findInst $slice] findITerm clk_core]] fast slow
    set inst [get_cells $slice]
    set slacks {}
    foreach {direction pins} [list into [get_pins -of_objects $inst -filter "direction==input"] \
                                   out [get_pins -of_objects $inst -filter "direction==output"]] {
        foreach corner {fast slow} {
            if {$direction eq "into"} {
                set paths [find_timing_paths -path_delay min -to $pins -corner $corner -group_path_count 1]
            } else {
                set paths [find_timing_paths -path_delay min -from $pins -corner $corner -group_path_count 1]
            }
            if {![llength $paths]} {
                error "$stage: no hold path $direction $slice at $corner"
            }
            lappend slacks [get_property [lindex $paths 0] slack]
        }
    }
    dict set before $slice [list $fast $slow {*}$slacks]
    puts [format "%s: %s %+.1f ps at FF and %+.1f at SS from the registers' mean; hold slack into it %.1f (FF) %.1f (SS), out of it %.1f (FF) %.1f (SS)" \
        $stage $slice [expr {$fast - $top_fast}] [expr {$slow - $top_slow}] {*}$slacks]
}

# the split, timed on the old wire divided at the branch point
global_route -start_incremental
set insts_before {}
foreach inst [$block getInsts] {
    dict set insts_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set feed_name ${load_name}_feed
set feed_net_name ${feed_name}_net
lassign [[$driver findITerm Y] getAvgXY] found driver_x driver_y
lassign [$load getAvgXY] found load_x load_y
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set feed [odb::dbInst_create $block $master $feed_name]
$feed setLocation [expr {$driver_x - [$master getWidth] / 2}] [expr {$load_y - [$master getHeight] / 2}]
$feed setPlacementStatus PLACED
set feed_net [odb::dbNet_create $block $feed_net_name]
$feed_net setSigType CLOCK
[$feed findITerm A] connect $net
[$feed findITerm Y] connect $feed_net
$load disconnect
$load connect $feed_net
set split_spef $out/$stage.split.spef
puts [exec python3 $::env(FLOW_DIR)/split_spef.py $out/$checkpoint.spef $split_spef $net_name \
    $load_name:[[$load getMTerm] getName] $feed_name $feed_net_name]
foreach corner {slow fast} {
    read_spef -corner $corner $split_spef
}
file delete $split_spef
puts [format "%s: split: %s/A %.1f ps of slew at SS, %s/%s %.1f" $stage $feed_name \
    [get_property [get_pins $feed_name/A] slew_max] $load_name [[$load getMTerm] getName] [get_property [pin_of $load] slew_max]]
foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
        set slew [get_property [pin_of $iterm] slew_max]
        if {$slew > $slew_bound} {
            error [format "%s: %s/%s still sees %.1f ps of slew at SS after the split" $stage \
                [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slew]
        }
    }
}
set shift {}
foreach slice $slices {
    lassign [clock_balance::sink_arrival [[$block findInst $slice] findITerm clk_core]] fast slow
    lassign [dict get $before $slice] old_fast old_slow
    dict set shift $slice [list [expr {$fast - $old_fast}] [expr {$slow - $old_slow}]]
}

# the delay cells ahead of each branch: the count that keeps the worst predicted hold slack of
# its slices' boundary paths highest (a later clock at a slice takes hold slack from the
# paths into it and gives it to the paths out of it); of equal counts, the one that moves the
# clock least
set plan {}
dict set groups $feed_name/A [dict get $groups $load_name/[[$load getMTerm] getName]]
dict unset groups $load_name/[[$load getMTerm] getName]
foreach {pin group} $groups {
    set best {}
    for {set count 0} {$count <= 8} {incr count} {
        set worst 1e30
        set moved 0.0
        foreach slice $group {
            lassign [dict get $shift $slice] fast slow
            set fast [expr {$fast + $count * $step}]
            set slow [expr {$slow + $count * $slow_step}]
            lassign [dict get $before $slice] old_fast old_slow into_fast into_slow out_fast out_slow
            set worst [expr {min($worst, $into_fast - $fast, $into_slow - $slow, $out_fast + $fast, $out_slow + $slow)}]
            set moved [expr {max($moved, abs($fast), abs($slow))}]
        }
        if {$best eq "" || $worst > [lindex $best 1] + 0.05 || (abs($worst - [lindex $best 1]) <= 0.05 && $moved < [lindex $best 2])} {
            set best [list $count $worst $moved]
        }
    }
    lassign $best count worst moved
    puts [format "%s: ahead of %s (%s): %d delay cells; worst hold slack of their boundary paths about %.1f ps, clock moved by up to %.1f ps" \
        $stage $pin [join $group " "] $count $worst $moved]
    foreach slice $group {
        lassign [dict get $shift $slice] fast slow
        lassign [dict get $before $slice] old_fast old_slow
        puts [format "%s:   %s %+.1f ps at FF and %+.1f at SS from the registers' mean, was %+.1f and %+.1f" $stage $slice \
            [expr {$old_fast + $fast + $count * $step - $top_fast}] [expr {$old_slow + $slow + $count * $slow_step - $top_slow}] \
            [expr {$old_fast - $top_fast}] [expr {$old_slow - $top_slow}]]
    }
    dict set plan $pin $count
}

set touched [dict create $net_name 1 $feed_net_name 1]
foreach {pin count} $plan {
    if {$count == 0} continue
    lassign [split $pin /] inst_name mterm
    set iterm [[$block findInst $inst_name] findITerm $mterm]
    clock_balance::insert_delay $iterm $count
    dict set touched [[$iterm getNet] getName] 1
}

# Only the new cells move: every other cell is locked through legalization and gets its
# status back after it.
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name] && [$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus [lindex [dict get $insts_before [$inst getName]] 2]
}
check_placement
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $insts_before $name]} {
        if {[lrange [dict get $insts_before $name] 0 1] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            incr moved
        }
        continue
    }
    puts "$stage: new cell $name [[$inst getMaster] getName] at [$inst getLocation]"
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
            dict set touched [[$iterm getNet] getName] 1
        }
    }
}
if {$moved} {
    error "$stage: $moved kept cells moved in legalization"
}
puts "$stage: [dict size $touched] nets to route again: [dict keys $touched]"
stage_report ${stage}_placed

global_route -end_incremental -congestion_report_file $reports/$stage.congestion.rpt
global_connect

# The router can stop on a pin without an access point (DRT-1231) on a net that the stage
# kept; the Makefile's second attempt then routes every signal net again, but keeps the
# clock wires that the stage did not change, as flow/eco_clock.tcl does.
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
detailed_route -output_drc $reports/$stage.drc.rpt -drc_report_iter_step 5 -verbose 1
check_antennas -report_file $reports/$stage.antenna.rpt

write_db $out/$stage.odb
