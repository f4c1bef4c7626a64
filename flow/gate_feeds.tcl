# Clock gates of port registers fed again through chains of repeaters, for the ECO rounds of a
# level with slices. Sourced after clock_balance.tcl, whose procedures it uses.
namespace eval clock_balance {
    # A clock gate whose registers are all port registers stands by the ports, often far from
    # the tree. On revision B the west input registers' gate hung 122 um of wire behind an SLVT
    # BUFx16f that was itself 99 um behind another (the tree builder's long-wire repair). Such
    # stages are mostly wire: they barely slow from FF to SS, and each reroute of the ECO rounds
    # moved them by up to 14 ps at FF, so the registers went from 2 ps early at FF and 30 ps
    # early at SS against the mean (detailed routing) to 26 ps late at FF and 14 ps late at SS
    # (second round, revb-route-4), and missed hold by up to 20 ps. A delay cell, which slows
    # twice as much at SS as at FF, can't correct both. Such a gate, when its registers are more
    # than the tolerance off the mean at either corner, is fed again from the net up its branch
    # for which a chain of repeaters at most repeat_um apart, with delay cells ahead of it,
    # brings them closest to the mean at both corners, so that its feed is mostly cell delay.
    variable repeat_um 45.0
    variable repeat_master BUFx8_ASAP7_75t_L
    # A repeater's delay driving up to repeat_um of clock wire and the next repeater, at FF and
    # SS, on extracted parasitics: the mean of 52 chain stages on the extraction of the first
    # round's routed result in top-route-14 and revb-route-6 (18.6 and 19.7 ps at FF, 34.2 and
    # 36.0 at SS). The placement estimate reads 12.6 and 24.1 ps (a trial chain on revision B's
    # routed tree), since it sees no coupling; a first round planned on it brought the gates'
    # registers 40 ps late at FF and 80 ps late at SS. Where the tree already has chains, the
    # median of their stages on the extraction is taken instead (repeat_step_now).
    variable repeat_step {19.0 35.0}

    proc repeat_step_now {} {
        variable repeat_step
        variable parasitics
        if {$parasitics ne "spef"} {
            return $repeat_step
        }
        set fast {}
        set slow {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match gate_feed_* [$inst getName]]} continue
            set output [clock_output $inst]
            if {$output eq "NULL"} continue
            set loads {}
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1 || ![string match gate_feed_* [[[lindex $loads 0] getInst] getName]]} continue
            lassign [arrivals [$inst findITerm A]] fast_in slow_in
            lassign [arrivals [lindex $loads 0]] fast_out slow_out
            lappend fast [expr {$fast_out - $fast_in}]
            lappend slow [expr {$slow_out - $slow_in}]
        }
        if {[llength $fast] < 5} {
            return $repeat_step
        }
        set middle [expr {[llength $fast] / 2}]
        return [list [lindex [lsort -real $fast] $middle] [lindex [lsort -real $slow] $middle]]
    }

    # the clock pins of the registers and slices below a tree net
    proc sinks_below {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [is_register $inst]} {
                lappend pins $iterm
                continue
            }
            set output [clock_output $inst]
            if {$output ne "NULL"} {
                lappend pins {*}[sinks_below [$output getNet]]
            }
        }
        return $pins
    }

    proc block_boxes {} {
        set boxes {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] isBlock]} {
                set box [$inst getBBox]
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        return $boxes
    }

    # Places for count repeaters evenly along an L from one point to another, the first at the
    # start; the L that keeps every place off the slices, vertical leg first if both do, or "".
    proc chain_points {x0 y0 x1 y1 count boxes} {
        set dx [expr {abs($x1 - $x0)}]
        set dy [expr {abs($y1 - $y0)}]
        set sx [expr {$x1 >= $x0 ? 1 : -1}]
        set sy [expr {$y1 >= $y0 ? 1 : -1}]
        foreach order {vertical horizontal} {
            set points {}
            set clear 1
            for {set index 0} {$index < $count} {incr index} {
                set along [expr {($dx + $dy) * double($index) / $count}]
                if {$order eq "vertical"} {
                    if {$along <= $dy} {
                        set x $x0
                        set y [expr {$y0 + $sy * $along}]
                    } else {
                        set x [expr {$x0 + $sx * ($along - $dy)}]
                        set y $y1
                    }
                } else {
                    if {$along <= $dx} {
                        set x [expr {$x0 + $sx * $along}]
                        set y $y0
                    } else {
                        set x $x1
                        set y [expr {$y0 + $sy * ($along - $dx)}]
                    }
                }
                set x [expr {int(round($x))}]
                set y [expr {int(round($y))}]
                foreach box $boxes {
                    lassign $box left bottom right top
                    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                        set clear 0
                    }
                }
                lappend points [list $x $y]
            }
            if {$clear} {
                return $points
            }
        }
        return ""
    }

    # build a chain of repeaters from a net through the given places; returns its first
    # repeater and its last net
    variable repeat_count 0
    proc repeat_chain {feed points} {
        variable repeat_master
        variable repeat_count
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster $repeat_master]
        set first ""
        foreach point $points {
            while {[$block findInst gate_feed_$repeat_count] ne "NULL" || [$block findNet gate_feed_net_$repeat_count] ne "NULL"} {
                incr repeat_count
            }
            set cell [odb::dbInst_create $block $master gate_feed_$repeat_count]
            set net [odb::dbNet_create $block gate_feed_net_$repeat_count]
            $net setSigType CLOCK
            [$cell findITerm A] connect $feed
            [$cell findITerm Y] connect $net
            $cell setLocation {*}$point
            $cell setPlacementStatus PLACED
            if {$first eq ""} {
                set first $cell
            }
            set feed $net
            incr repeat_count
        }
        return [list $first $feed]
    }

    # The stages up a tree cell's branch, from the net that feeds it: each as its driver and the
    # distance in um from the driver to the cell below it, up to the first driver that is no
    # buffer.
    proc branch_stages {iterm} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set stages {}
        set sink [$iterm getInst]
        set driver [driver_of [$iterm getNet]]
        while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            lassign [$driver getLocation] x y
            lassign [$sink getLocation] sink_x sink_y
            lappend stages [list $driver [expr {(abs($x - $sink_x) + abs($y - $sink_y)) / double($dbu)}]]
            set sink $driver
            set driver [driver_of [[$driver findITerm A] getNet]]
        }
        return $stages
    }

    # A gate is fed again when a stage of its branch is longer than long_um, or when no count of
    # delay cells ahead of it would bring its registers within the tolerance. Among the feeds
    # that a chain brings within half the tolerance, the one that leaves the fewest long stages
    # above it is taken, and of those the nearest.
    # Without long_stages only the second rule applies, so that a later round leaves a chain alone.
    # Returns the registers below the gates that it fed: their arrivals now rest on the new
    # nets' estimates, so the port register groups that follow leave them alone.
    variable long_um 90.0
    proc gate_feeds {clock registers tolerance {long_stages 1}} {
        variable repeat_um
        variable repeat_step
        variable long_um
        variable tree_cache
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set ports {}
        foreach inst $registers {
            dict set ports [$inst getName] 1
        }
        lassign [register_means $clock] mean_fast mean_slow
        lassign [measure_step] step slow_step
        lassign [repeat_step_now] repeat_fast repeat_slow
        set boxes [block_boxes]
        set plans {}
        set fed {}
        foreach net [tree_nets $clock] {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set gate [$iterm getInst]
                set master [$gate getMaster]
                if {[$master isBlock] || [is_register $gate] || [string match BUF* [$master getName]]} continue
                set output [clock_output $gate]
                if {$output eq "NULL"} continue
                set pins [sinks_below [$output getNet]]
                if {![llength $pins]} continue
                set all_ports 1
                foreach pin $pins {
                    if {![dict exists $ports [[$pin getInst] getName]]} {
                        set all_ports 0
                    }
                }
                if {!$all_ports} continue
                set fast 0.0
                set slow 0.0
                foreach pin $pins {
                    lassign [arrivals $pin] early late
                    set fast [expr {$fast + $early / [llength $pins]}]
                    set slow [expr {$slow + $late / [llength $pins]}]
                }
                set off_fast [expr {$fast - $mean_fast}]
                set off_slow [expr {$slow - $mean_slow}]
                set stages [branch_stages $iterm]
                set long 0
                foreach stage $stages {
                    if {[lindex $stage 1] > $long_um} {
                        incr long
                    }
                }
                set delay_miss 1e30
                for {set delays 0} {$delays <= 8} {incr delays} {
                    set delay_miss [expr {min($delay_miss, max(abs($off_fast + $delays * $step), abs($off_slow + $delays * $slow_step)))}]
                }
                if {(!$long_stages || !$long) && $delay_miss <= $tolerance} continue
                lassign [arrivals $iterm] gate_fast gate_slow
                set want_fast [expr {$gate_fast - $off_fast}]
                set want_slow [expr {$gate_slow - $off_slow}]
                lassign [$gate getLocation] gate_x gate_y
                # {driver delays points miss long_above}
                set candidates {}
                for {set index 0} {$index < [llength $stages]} {incr index} {
                    set driver [lindex $stages $index 0]
                    set above 0
                    foreach stage [lrange $stages $index+1 end] {
                        if {[lindex $stage 1] > $long_um} {
                            incr above
                        }
                    }
                    lassign [$driver getLocation] x y
                    set length [expr {(abs($x - $gate_x) + abs($y - $gate_y)) / double($dbu)}]
                    set count [expr {max(1, int(ceil($length / $repeat_um)))}]
                    set points [chain_points $x $y $gate_x $gate_y $count $boxes]
                    if {$points eq ""} continue
                    lassign [arrivals [clock_output $driver]] feed_fast feed_slow
                    set best_delays 0
                    set best_miss 1e30
                    for {set delays 0} {$delays <= 8} {incr delays} {
                        set miss [expr {max(abs($feed_fast + $count * $repeat_fast + $delays * $step - $want_fast), \
                            abs($feed_slow + $count * $repeat_slow + $delays * $slow_step - $want_slow))}]
                        if {$miss < $best_miss} {
                            set best_delays $delays
                            set best_miss $miss
                        }
                    }
                    lappend candidates [list $driver $best_delays $points $best_miss $above]
                }
                set close [lmap candidate $candidates {expr {[lindex $candidate 3] <= $tolerance / 2.0 ? $candidate : [continue]}}]
                if {[llength $close]} {
                    # fewest long stages left, then the nearest feed (the list runs up the branch)
                    set choice [lindex [lsort -integer -index 4 $close] 0]
                } elseif {[llength $candidates]} {
                    set choice [lindex [lsort -real -index 3 $candidates] 0]
                } else {
                    set choice ""
                }
                set now [expr {max(abs($off_fast), abs($off_slow))}]
                if {$choice eq "" || ([lindex $choice 3] > $tolerance / 2.0 && [lindex $choice 3] >= $now - 2.0)} {
                    puts [format "%s gate %s: %d port registers at %+.1f ps at SS and %+.1f at FF from the mean, %d long stages, no better feed" \
                        $clock [$gate getName] [llength $pins] $off_slow $off_fast $long]
                    continue
                }
                lassign $choice driver delays points miss above
                lappend plans [list $iterm $driver $delays $points]
                foreach pin $pins {
                    lappend fed [$pin getInst]
                }
                puts [format "%s gate %s: %d port registers at %+.1f ps at SS and %+.1f at FF from the mean, %d long stages; now from %s through %d repeaters and %d delay cells, about %.1f ps off, %d long stages left" \
                    $clock [$gate getName] [llength $pins] $off_slow $off_fast $long [$driver getName] [llength $points] $delays $miss $above]
            }
        }
        # gates that take the same feed and delay and stand within cluster_um of one another
        # share a chain, which ends by the first of them
        variable cluster_um
        set built {}
        set chains 0
        foreach plan $plans {
            lassign $plan iterm driver delays points
            lassign [[$iterm getInst] getLocation] x y
            set last ""
            foreach chain $built {
                lassign $chain chain_driver chain_delays chain_x chain_y chain_last
                if {$chain_driver eq $driver && $chain_delays == $delays
                    && abs($x - $chain_x) + abs($y - $chain_y) <= $cluster_um * $dbu} {
                    set last $chain_last
                    break
                }
            }
            if {$last eq ""} {
                lassign [repeat_chain [[clock_output $driver] getNet] $points] first last
                if {$delays} {
                    insert_delay [$first findITerm A] $delays
                }
                lappend built [list $driver $delays $x $y $last]
                incr chains
            }
            set old [$iterm getNet]
            $iterm disconnect
            $iterm connect $last
            remove_idle $old
        }
        dict unset tree_cache $clock
        puts [format "%s: %d clock gates fed again through %d chains of repeaters, %.1f ps a repeater at FF and %.1f at SS" \
            $clock [llength $plans] $chains $repeat_fast $repeat_slow]
        return $fed
    }
}
