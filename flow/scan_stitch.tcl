set block [ord::get_db_block]

# the instance that drives a net, or nothing
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# true where a net is held by a tie cell, through buffers and inverters
proc tied_net {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return 1
        }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            return 1
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 1
}

# scan ports that the RTL leaves to the flow: inputs that drive nothing, tied outputs
proc free_scan_ports {} {
    set block [ord::get_db_block]
    set free {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        if {$net ne "NULL" && [llength [$net getITerms]]} continue
        set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        if {$out_net eq "NULL" || [tied_net $out_net]} {
            lappend free $index
        }
    }
    return [lsort -integer $free]
}

# a net left without loads goes, with the buffers and tie cell that only it needed
proc remove_dead_net {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads} {
            return
        }
        set driver [net_driver $net]
        set next NULL
        if {$driver ne "" && [$driver findITerm A] ne "NULL"} {
            set next [[$driver findITerm A] getNet]
        }
        if {$driver ne ""} {
            odb::dbInst_destroy $driver
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# Flops are cut into chains of one clock, each a strip of the die in x, and each chain runs
# through its strip in 5 um bands, alternating direction, from south to north.
proc chain_order {flops count} {
    set by_x [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[$flop getLocation]}]]
    set chains {}
    set total [llength $by_x]
    for {set k 0} {$k < $count} {incr k} {
        set strip [lrange $by_x [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
        set keyed {}
        foreach entry $strip {
            lassign $entry flop x y
            set band [expr {$y / 5000}]
            lappend keyed [list [expr {$band % 2 ? -$x : $x}] $band $flop]
        }
        lappend chains [lmap entry [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {lindex $entry 2}]
    }
    return $chains
}

# A hardened block's chains, from its chain report: pin index -> {clock pin, flops}
proc block_chains {} {
    set chains {}
    foreach {master path} $::env(BLOCK_CHAINS) {
        set handle [open $path]
        foreach line [split [string trim [read $handle]] "\n"] {
            if {[llength $line] != 6 || [lindex $line 0] ne "chain" || ![string is integer -strict [lindex $line 3]]} {
                error "unparsed line in $path: $line"
            }
            dict set chains $master [lindex $line 1] [list [lindex $line 2] [lindex $line 3]]
        }
        close $handle
    }
    return $chains
}

# Chains that the RTL runs through a hardened block, from scan_in[k] into one of its chains
# and out of it to scan_out[k]: {k block-instance chain-index block-clock-port flops}
proc block_chain_ports {} {
    set block [ord::get_db_block]
    set chains [block_chains]
    set found {}
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isOutputSignal] || ![[$inst getMaster] isBlock]} continue
            set master [[$inst getMaster] getName]
            if {![regexp {^scan_out\[(\d+)\]$} [[$iterm getMTerm] getName] -> pin]} {
                error "scan_out\[$index\] comes from [$inst getName]/[[$iterm getMTerm] getName]"
            }
            if {![dict exists $chains $master $pin]} {
                error "no chain $pin in the chain report of $master"
            }
            set in_net [[$block findBTerm "scan_in\[$index\]"] getNet]
            set into [$inst findITerm "scan_in\[$pin\]"]
            if {$in_net eq "NULL" || $into eq "NULL" || [$into getNet] ne $in_net} {
                error "scan_in\[$index\] does not reach [$inst getName] scan_in\[$pin\]"
            }
            lassign [dict get $chains $master $pin] clock_pin flops
            set clock [clock_source [[$inst findITerm $clock_pin] getNet]]
            if {$clock eq ""} {
                error "[$inst getName] $clock_pin has no clock port at its root"
            }
            lappend found [list $index $inst $pin $clock $flops]
        }
    }
    return [lsort -integer -index 0 $found]
}

# Tails: from each block chain's output pin, grow its tail one flop a round, always to the
# nearest free flop of the tail's end, the tails taking turns. Returns the tails in the order
# given and the flops that are left.
proc grow_tails {flops starts counts} {
    set entries [lsort -integer -index 1 [lmap flop $flops {list $flop {*}[$flop getLocation]}]]
    set xs [lmap entry $entries {lindex $entry 1}]
    set ys [lmap entry $entries {lindex $entry 2}]
    set free [lrepeat [llength $entries] 1]
    set ends $starts
    set tails [lrepeat [llength $starts] {}]
    set size [llength $entries]
    set growing 1
    while {$growing} {
        set growing 0
        for {set k 0} {$k < [llength $starts]} {incr k} {
            if {[llength [lindex $tails $k]] >= [lindex $counts $k]} continue
            lassign [lindex $ends $k] x y
            # search outward in x from the end until x alone is farther than the best
            set at [lsearch -integer -sorted -bisect $xs $x]
            set best -1
            set best_distance 0
            set left $at
            set right [expr {$at + 1}]
            while {$left >= 0 || $right < $size} {
                set moved 0
                if {$left >= 0} {
                    set dx [expr {$x - [lindex $xs $left]}]
                    if {$best < 0 || $dx < $best_distance} {
                        if {[lindex $free $left]} {
                            set distance [expr {$dx + abs($y - [lindex $ys $left])}]
                            if {$best < 0 || $distance < $best_distance} {
                                set best $left
                                set best_distance $distance
                            }
                        }
                        incr left -1
                        set moved 1
                    } else {
                        set left -1
                    }
                }
                if {$right < $size} {
                    set dx [expr {[lindex $xs $right] - $x}]
                    if {$best < 0 || $dx < $best_distance} {
                        if {[lindex $free $right]} {
                            set distance [expr {$dx + abs($y - [lindex $ys $right])}]
                            if {$best < 0 || $distance < $best_distance} {
                                set best $right
                                set best_distance $distance
                            }
                        }
                        incr right
                        set moved 1
                    } else {
                        set right $size
                    }
                }
                if {!$moved} break
            }
            if {$best < 0} {
                error "no free flop left for tail $k"
            }
            lset free $best 0
            set tail [lindex $tails $k]
            lappend tail [lindex $entries $best 0]
            lset tails $k $tail
            lset ends $k [list [lindex $xs $best] [lindex $ys $best]]
            set growing 1
        }
    }
    set left_over {}
    for {set i 0} {$i < $size} {incr i} {
        if {[lindex $free $i]} {
            lappend left_over [lindex $entries $i 0]
        }
    }
    return [list $tails $left_over]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock [clock_source [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        error "scan flop [$inst getName] has no clock port at the root of its clock net"
    }
    dict lappend scan_flops $clock $inst
}

set ports [free_scan_ports]
set chains_wanted 0
foreach {clock count} $::env(SCAN_CHAINS) {
    incr chains_wanted $count
}
if {[llength $ports] != $chains_wanted} {
    error "[llength $ports] free scan ports for $chains_wanted chains"
}

set report [open $out/reports/scan_chains.txt w]

# Block chains go on through tails of this level's flops on their clock, and the tails and
# the level's own chains on that clock share its flops so that every chain comes to about
# the same length: a block chain of L flops takes T - L, and the own chains share the rest,
# where T is the mean length of all chains on the clock.
set block_ports [block_chain_ports]
foreach {clock count} $::env(SCAN_CHAINS) {
    set through [lsearch -all -inline -index 3 $block_ports $clock]
    if {![llength $through] || ![dict exists $scan_flops $clock]} continue
    set flops [dict get $scan_flops $clock]
    set total [llength $flops]
    foreach entry $through {
        incr total [lindex $entry 4]
    }
    set mean [expr {($total + [llength $through] + $count - 1) / ([llength $through] + $count)}]
    set starts {}
    set counts {}
    foreach entry $through {
        lassign $entry index inst pin
        set box [[$inst findITerm "scan_out\[$pin\]"] getBBox]
        lappend starts [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        lappend counts [expr {max(0, $mean - [lindex $entry 4])}]
    }
    if {[tcl::mathop::+ {*}$counts] > [llength $flops] - $count} {
        error "tails of [tcl::mathop::+ {*}$counts] flops leave too few of [llength $flops] on $clock for $count chains"
    }
    lassign [grow_tails $flops $starts $counts] tails left_over
    dict set scan_flops $clock $left_over
    foreach entry $through tail $tails {
        lassign $entry index inst pin
        if {![llength $tail]} continue
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set net [$scan_out getNet]
        $scan_out disconnect
        # the block's output net keeps no port's name, which would read as the port in Verilog
        $net rename "scan_tail_in_$index"
        foreach flop $tail {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }
        $scan_out connect $net
        puts $report "tail $index $clock [llength $tail] [[lindex $tail 0] getName] [[lindex $tail end] getName] [$inst getName]/scan_out\[$pin\]"
    }
}

foreach {clock count} $::env(SCAN_CHAINS) {
    if {![dict exists $scan_flops $clock]} {
        error "no scan flops on $clock"
    }
    foreach chain [chain_order [dict get $scan_flops $clock] $count] {
        set ports [lassign $ports index]
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_in\[$index\]"]
            $scan_in connect $net
        }
        foreach flop $chain {
            [$flop findITerm SI] connect $net
            set net [[$flop findITerm QN] getNet]
        }

        set tied [$scan_out getNet]
        $scan_out disconnect
        if {$tied ne "NULL"} {
            remove_dead_net $tied
        }
        $scan_out connect $net
        puts $report "chain $index $clock [llength $chain] [[lindex $chain 0] getName] [[lindex $chain end] getName]"
    }
}
close $report
puts [exec cat $out/reports/scan_chains.txt]
