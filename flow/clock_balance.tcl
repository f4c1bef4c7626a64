# Clock arrivals at FF are read as each register's early latency, the figure that hold binds on.
namespace eval clock_balance {
    variable slice_offset 0.0
    variable slow_slice_offset 0.0
    variable delay_master BUFx2_ASAP7_75t_L
    variable delay_count 0
    # placement: wires are estimated again after each edit; spef: the extracted parasitics
    # stay, and each decision is taken on them before any edit
    variable parasitics placement

    proc estimate {} {
        variable parasitics
        if {$parasitics eq "placement"} {
            estimate_parasitics -placement
        }
    }

    # A slice's registers' mean clock insertion behind its clock pin, in ps, from the file that
    # the slice's views stage writes: early at FF, late at SS, the figures that hold and the
    # tolerance below bind on.
    proc slice_insertion {slice {corner fast}} {
        set block [ord::get_db_block]
        set master [[[$block findInst $slice] getMaster] getName]
        set file ""
        foreach candidate [string trim $::env(BLOCK_INSERTION)] {
            if {[string match */${master}_$corner.insertion $candidate]} {
                set file $candidate
            }
        }
        if {$file eq ""} {
            error "no $corner insertion of $master in BLOCK_INSERTION"
        }
        set handle [open $file]
        set text [read $handle]
        close $handle
        if {![regexp {early_mean_ps ([0-9.]+) late_mean_ps ([0-9.]+)} $text -> early late]} {
            error "$file not understood: $text"
        }
        return [expr {$corner eq "fast" ? $early : $late}]
    }

    proc is_register {inst} {
        set master [$inst getMaster]
        return [expr {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]]}]
    }

    # the driving instance's clock output, or NULL
    proc clock_output {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                return $iterm
            }
        }
        return NULL
    }

    # early latency at FF and late latency at SS
    proc arrivals {iterm} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set times {}
        foreach property {arrival_min_rise arrival_max_rise} {
            set time [get_property $pin $property]
            if {![string is double -strict $time] || abs($time) > 1e6} {
                error "no clock arrival at [get_full_name $pin]"
            }
            lappend times $time
        }
        return $times
    }

    # a sink's arrivals: a register's clock pin, or a slice's pin plus its insertion
    proc sink_arrival {iterm} {
        variable slice_offset
        variable slow_slice_offset
        lassign [arrivals $iterm] fast slow
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set fast [expr {$fast + $slice_offset}]
            set slow [expr {$slow + $slow_slice_offset}]
        }
        return [list $fast $slow]
    }

    proc root_net {clock} {
        set net [[[ord::get_db_block] findBTerm $clock] getNet]
        if {$net eq "NULL"} {
            error "clock port $clock has no net"
        }
        return $net
    }

    # latest sink arrivals at FF and SS under each tree cell, keyed by instance name
    proc latest {net result_name} {
        upvar $result_name result
        set fast -1e30
        set slow -1e30
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || [is_register $inst]} {
                set below [sink_arrival $iterm]
            } else {
                set output [clock_output $inst]
                if {$output eq "NULL"} continue
                set below [latest [$output getNet] result]
                dict set result [$inst getName] $below
            }
            set fast [expr {max($fast, [lindex $below 0])}]
            set slow [expr {max($slow, [lindex $below 1])}]
        }
        return [list $fast $slow]
    }

    # the arrival that this fraction of a clock's registers reach, at FF (0) or SS (1)
    proc quantile {clock fraction {corner 0}} {
        set times {}
        foreach net [tree_nets $clock] {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                    lappend times [lindex [arrivals $iterm] $corner]
                }
            }
        }
        if {![llength $times]} {
            error "no registers on $clock"
        }
        set times [lsort -real $times]
        return [lindex $times [expr {int(floor($fraction * ([llength $times] - 1)))}]]
    }

    # every net of a clock's tree, from its port down
    proc tree_nets {clock} {
        set nets {}
        set queue [list [root_net $clock]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            lappend nets $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
                set output [clock_output $inst]
                if {$output ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
        return $nets
    }

    # count delay cells between a tree cell's clock input and the net that feeds it
    proc insert_delay {iterm count} {
        variable delay_master
        variable delay_count
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster $delay_master]
        set feed [$iterm getNet]
        lassign [[$iterm getInst] getLocation] x y
        for {set step 0} {$step < $count} {incr step} {
            # a later session starts past the names that an earlier one gave
            while {[$block findInst clock_delay_$delay_count] ne "NULL" || [$block findNet clock_delay_net_$delay_count] ne "NULL"} {
                incr delay_count
            }
            set cell [odb::dbInst_create $block $master clock_delay_$delay_count]
            set net [odb::dbNet_create $block clock_delay_net_$delay_count]
            $net setSigType CLOCK
            [$cell findITerm A] connect $feed
            [$cell findITerm Y] connect $net
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set feed $net
            incr delay_count
        }
        $iterm disconnect
        $iterm connect $feed
    }

    # Top down from the port: a branch whose latest sink is early by at least one delay
    # step at FF gets as many steps as fit, and its branches are judged with that delay
    # added. The steps also stop where the branch would pass the SS target by more than
    # the tolerance, since a delay cell grows more from FF to SS than a wire does.
    proc balance {clock target slow_target tolerance} {
        estimate
        set late {}
        latest [root_net $clock] late
        lassign [measure_step] step slow_step
        set inserted {}
        set queue [list [list [root_net $clock] 0.0 0.0]]
        while {[llength $queue]} {
            lassign [lindex $queue 0] net added slow_added
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {![dict exists $late [$inst getName]]} continue
                lassign [dict get $late [$inst getName]] below slow_below
                set count [expr {int(floor(($target - $below - $added) / $step))}]
                set count [expr {min($count, int(floor(($slow_target + $tolerance - $slow_below - $slow_added) / $slow_step)))}]
                set delay $added
                set slow_delay $slow_added
                if {$count > 0} {
                    lappend inserted [list $iterm $count]
                    set delay [expr {$added + $count * $step}]
                    set slow_delay [expr {$slow_added + $count * $slow_step}]
                }
                lappend queue [list [[clock_output $inst] getNet] $delay $slow_delay]
            }
        }
        set cells 0
        foreach entry $inserted {
            lassign $entry iterm count
            insert_delay $iterm $count
            incr cells $count
        }
        puts [format "%s: %d delay cells on %d branches, step %.1f ps at FF and %.1f at SS, targets %.1f and %.1f ps" \
            $clock $cells [llength $inserted] $step $slow_step $target $slow_target]
        estimate
    }

    # delay of one delay cell driving the next, at FF and SS, from a trial pair that is removed
    # again, or on extracted parasitics from the chains already in the tree
    proc measure_step {} {
        variable delay_master
        variable parasitics
        if {$parasitics eq "spef"} {
            return [chain_step]
        }
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster $delay_master]
        set core [$block getCoreArea]
        set cells {}
        set nets {}
        foreach name {clock_delay_probe_a clock_delay_probe_b clock_delay_probe_c} {
            set cell [odb::dbInst_create $block $master $name]
            $cell setLocation [$core xMin] [$core yMin]
            $cell setPlacementStatus PLACED
            lappend cells $cell
        }
        set source [[ord::get_db_block] findBTerm clk_core]
        for {set index 0} {$index < 2} {incr index} {
            set net [odb::dbNet_create $block clock_delay_probe_net_$index]
            [[lindex $cells $index] findITerm Y] connect $net
            [[lindex $cells [expr {$index + 1}]] findITerm A] connect $net
            lappend nets $net
        }
        [[lindex $cells 0] findITerm A] connect [$source getNet]
        estimate
        set steps {}
        foreach property {arrival_min_rise arrival_max_rise} {
            lappend steps [expr {[get_property [get_pins clock_delay_probe_c/A] $property] - [get_property [get_pins clock_delay_probe_b/A] $property]}]
        }
        foreach cell $cells { odb::dbInst_destroy $cell }
        foreach net $nets { odb::dbNet_destroy $net }
        estimate
        return $steps
    }

    proc clock_buffer {name x y} {
        set block [ord::get_db_block]
        set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
        set buffer [odb::dbInst_create $block $master $name]
        $buffer setLocation [expr {$x - [$master getWidth] / 2}] $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block ${name}_net]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        return $buffer
    }

    # The slices get a tree of their own from the port, so that their long wires load no
    # net of the registers' tree: a buffer at the port, one for each half of the row, and
    # one below each slice's pin. The balance then delays it as a whole.
    proc feed_slices {slices} {
        set block [ord::get_db_block]
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        set port [$block findBTerm clk_core]
        lassign [$port getFirstPinLocation] found port_x port_y
        set core [$block getCoreArea]
        set root [clock_buffer slice_clock_root $port_x [expr {[$core yMin] + 2 * $row_height}]]
        [$root findITerm A] connect [$port getNet]
        set half [expr {[llength $slices] / 2}]
        foreach side {west east} group [list [lrange $slices 0 $half-1] [lrange $slices $half end]] {
            set pins {}
            set sum 0
            foreach slice $group {
                set pin [[$block findInst $slice] findITerm clk_core]
                lassign [$pin getAvgXY] found x y
                lappend pins [list $slice $pin $x $y]
                incr sum $x
            }
            set middle [expr {$sum / [llength $pins]}]
            set branch [clock_buffer slice_clock_$side $middle [expr {$y - 8 * $row_height}]]
            [$branch findITerm A] connect [[$root findITerm Y] getNet]
            foreach entry $pins {
                lassign $entry slice pin x y
                set buffer [clock_buffer slice_clock_$slice $x [expr {$y - 4 * $row_height}]]
                [$buffer findITerm A] connect [[$branch findITerm Y] getNet]
                $pin connect [[$buffer findITerm Y] getNet]
            }
        }
    }

    # clock arrivals at both corners: the top's registers, and the slices' pins plus insertion
    proc report_arrivals {stage} {
        variable slice_offset
        variable slow_slice_offset
        global out
        set block [ord::get_db_block]
        set report [open $out/reports/$stage.arrivals.txt w]
        foreach clock {clk_core cfg_clk} {
            set early {}
            set late {}
            foreach net [tree_nets $clock] {
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                        lappend early [get_property $pin arrival_min_rise]
                        lappend late [get_property $pin arrival_max_rise]
                    }
                }
            }
            foreach {corner times} [list fast $early slow $late] {
                set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
                puts $report [format "%s %s registers %d min %.1f mean %.1f max %.1f ps" $clock $corner [llength $times] \
                    [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
            }
        }
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            set pin [get_pins [$inst getName]/clk_core]
            set net [[$inst findITerm clk_core] getNet]
            if {$net eq "NULL"} continue
            lassign [arrivals [$inst findITerm clk_core]] fast slow
            puts $report [format "%s pin fast %.1f slow %.1f ps, registers fast %.1f slow %.1f ps" [$inst getName] \
                $fast $slow [expr {$fast + $slice_offset}] [expr {$slow + $slow_slice_offset}]]
        }
        close $report
        puts [exec cat $out/reports/$stage.arrivals.txt]
    }

    # the median delay of a delay cell that drives another, from the tree as it stands
    proc chain_step {} {
        variable delay_master
        set fast {}
        set slow {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[[$inst getMaster] getName] ne $delay_master || ![string match clock_delay_* [$inst getName]]} continue
            set output [clock_output $inst]
            if {$output eq "NULL"} continue
            set loads {}
            foreach iterm [[$output getNet] getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend loads $iterm
                }
            }
            if {[llength $loads] != 1} continue
            set next [lindex $loads 0]
            if {[[[$next getInst] getMaster] getName] ne $delay_master} continue
            lassign [arrivals [$inst findITerm A]] fast_in slow_in
            lassign [arrivals $next] fast_out slow_out
            lappend fast [expr {$fast_out - $fast_in}]
            lappend slow [expr {$slow_out - $slow_in}]
        }
        if {[llength $fast] < 5} {
            error "only [llength $fast] chained delay cells to measure a step on"
        }
        set middle [expr {[llength $fast] / 2}]
        return [list [lindex [lsort -real $fast] $middle] [lindex [lsort -real $slow] $middle]]
    }

    # mean early arrival at FF and late arrival at SS of a clock's registers at this level
    proc register_means {clock} {
        set fast {}
        set slow {}
        foreach net [tree_nets $clock] {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [is_register [$iterm getInst]]} {
                    lassign [arrivals $iterm] early late
                    lappend fast $early
                    lappend slow $late
                }
            }
        }
        if {![llength $fast]} {
            error "no registers on $clock"
        }
        return [list [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}]]
    }

    # registers and slices below a tree net
    proc below {net} {
        set registers 0
        set blocks 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock]} {
                incr blocks
            } elseif {[is_register $inst]} {
                incr registers
            } else {
                set output [clock_output $inst]
                if {$output eq "NULL"} continue
                lassign [below [$output getNet]] deeper_registers deeper_blocks
                incr registers $deeper_registers
                incr blocks $deeper_blocks
            }
        }
        return [list $registers $blocks]
    }

    # the clock input of the highest tree cell that clocks every register of this level and no slice
    proc register_root {clock} {
        set net [root_net $clock]
        set total [lindex [below $net] 0]
        for {set depth 0} {$depth < 64} {incr depth} {
            set mixed ""
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
                set output [clock_output $inst]
                if {$output eq "NULL"} continue
                lassign [below [$output getNet]] registers blocks
                if {$registers == $total && $blocks == 0} {
                    return $iterm
                }
                if {$registers == $total} {
                    set mixed $output
                }
            }
            if {$mixed eq ""} {
                error "the registers of $clock share no tree cell apart from the slices"
            }
            set net [$mixed getNet]
        }
        error "no register root on $clock within 64 levels"
    }

    # the clock input of the buffer that drives a slice's clock pin
    proc slice_feed {slice} {
        set net [[[ord::get_db_block] findInst $slice] findITerm clk_core]
        set net [$net getNet]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                return [[$iterm getInst] findITerm A]
            }
        }
        error "no buffer drives the clock pin of $slice"
    }

    # The slices' registers against this level's on average, at FF and at SS: delay cells ahead
    # of the registers' root move all of this level's registers later, and delay cells ahead of
    # a slice's own buffer move that slice. The counts are those that leave the largest mean
    # difference, at either corner and for any slice, smallest.
    proc match_slices {clock slices} {
        lassign [register_means $clock] top_fast top_slow
        lassign [measure_step] step slow_step
        set apart {}
        foreach slice $slices {
            lassign [sink_arrival [[[ord::get_db_block] findInst $slice] findITerm clk_core]] fast slow
            lappend apart [list $slice [expr {$fast - $top_fast}] [expr {$slow - $top_slow}]]
        }
        set best ""
        for {set root 0} {$root <= 30} {incr root} {
            set worst 0.0
            set counts {}
            foreach entry $apart {
                lassign $entry slice fast slow
                set slice_best ""
                for {set own 0} {$own <= 30} {incr own} {
                    set error [expr {max(abs($fast + ($own - $root) * $step), abs($slow + ($own - $root) * $slow_step))}]
                    if {$slice_best eq "" || $error < [lindex $slice_best 1] - 0.05} {
                        set slice_best [list $own $error]
                    }
                }
                dict set counts $slice [lindex $slice_best 0]
                set worst [expr {max($worst, [lindex $slice_best 1])}]
            }
            if {$best eq "" || $worst < [lindex $best 1] - 0.05} {
                set best [list $root $worst $counts]
            }
        }
        lassign $best root worst counts
        foreach entry $apart {
            lassign $entry slice fast slow
            puts [format "%s: %s %+.1f ps at FF and %+.1f at SS from the registers' mean" $clock $slice $fast $slow]
        }
        set root_iterm [register_root $clock]
        set feeds [lmap slice $slices {slice_feed $slice}]
        if {$root} {
            insert_delay $root_iterm $root
        }
        set cells $root
        foreach slice $slices feed $feeds {
            set own [dict get $counts $slice]
            if {$own} {
                insert_delay $feed $own
                incr cells $own
            }
        }
        puts [format "%s: %d delay cells ahead of the registers' root (%s), %s at the slices; step %.1f ps at FF and %.1f at SS; at most %.1f ps apart now" \
            $clock $root [[$root_iterm getInst] getName] [dict values $counts] $step $slow_step $worst]
        estimate
        return $cells
    }

    # the instance that drives a net, or ""
    proc driver_of {net} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getInst]
            }
        }
        return ""
    }

    # Registers that a net reaches, forward from an input or back from an output. Buffers,
    # hold buffers among them, count no level, so that a register behind a chain of them is
    # still found.
    proc registers_behind {net direction depth {length 0}} {
        set found {}
        if {$depth > 6 || $length > 40} {
            return $found
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || ($direction eq "in") == [$iterm isOutputSignal]} continue
            if {[$master isSequential]} {
                if {[[$iterm getMTerm] getName] ni {SE CLK}} {
                    lappend found $inst
                }
                continue
            }
            set level [expr {[string match BUF* [$master getName]] || [string match HB* [$master getName]] ? 0 : 1}]
            foreach next [$inst getITerms] {
                if {[$next getNet] ne "NULL" && (($direction eq "in" && [$next isOutputSignal]) || ($direction eq "out" && [$next isInputSignal]))} {
                    lappend found {*}[registers_behind [$next getNet] $direction [expr {$depth + $level}] [expr {$length + 1}]]
                }
            }
        }
        return $found
    }

    # the registers on the paths of every data port, by instance name
    proc port_registers {} {
        set registers {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[$term getSigType] ne "SIGNAL" || [$term getNet] eq "NULL" || [$term getName] in {scan_en test_mode}} continue
            if {[llength [get_clocks -quiet [$term getName]]]} continue
            set direction [expr {[$term getIoType] eq "INPUT" ? "in" : "out"}]
            foreach inst [registers_behind [$term getNet] $direction 0] {
                dict set registers [$inst getName] $inst
            }
        }
        return $registers
    }

    # Port registers more than the tolerance off their clock's mean arrival at SS or at FF,
    # grouped by the leaf that clocks them and then by place, get a buffer of their own at their
    # centre. FF counts too: input registers on long clock wires came 27 to 40 ps late at FF
    # while they were at the mean at SS, and missed hold. It is fed from the
    # net up the leaf's branch, with delay cells ahead of it, for which the group comes closest
    # to the mean at SS and at FF. Decisions are taken on the extracted parasitics first.
    #
    # A leaf of a gated clock can span the spine, and one buffer at the centre of registers
    # 150 um apart gave 200 ps of clock slew (revb-route-1), so registers more than 30 um from
    # every other one of the group form a group of their own. A net driven by a clock gate is
    # no feed for a group more than 20 um away: the new branch loads the gate's weak output and
    # delays every register below the gate, which the estimate here does not see (the same run
    # put 97 um of wire on an ICGx1 and gave 225 ps of slew at its output).
    variable cluster_um 30.0
    variable gate_feed_um 20.0

    proc clusters {insts} {
        variable cluster_um
        set limit [expr {$cluster_um * [[ord::get_db_block] getDbUnitsPerMicron]}]
        set left $insts
        set found {}
        while {[llength $left]} {
            set cluster [list [lindex $left 0]]
            set left [lrange $left 1 end]
            for {set index 0} {$index < [llength $cluster]} {incr index} {
                lassign [[lindex $cluster $index] getLocation] x y
                set rest {}
                foreach inst $left {
                    lassign [$inst getLocation] other_x other_y
                    if {abs($x - $other_x) + abs($y - $other_y) <= $limit} {
                        lappend cluster $inst
                    } else {
                        lappend rest $inst
                    }
                }
                set left $rest
            }
            lappend found $cluster
        }
        # each group keeps the order of the list given
        return [lmap cluster $found {
            lmap inst $insts {expr {[lsearch -exact $cluster $inst] >= 0 ? $inst : [continue]}}
        }]
    }

    proc port_groups {clock registers tolerance} {
        variable gate_feed_um
        set block [ord::get_db_block]
        lassign [register_means $clock] mean_fast mean_slow
        lassign [measure_step] step slow_step
        set groups {}
        foreach inst $registers {
            # a clock gate is no port register: moving it would move every register below it
            if {![is_register $inst]} continue
            set pin [$inst findITerm CLK]
            if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
            if {[lsearch -exact [tree_nets_cached $clock] [[$pin getNet] getName]] < 0} continue
            lassign [arrivals $pin] fast slow
            if {max(abs($slow - $mean_slow), abs($fast - $mean_fast)) > $tolerance} {
                dict lappend groups [[$pin getNet] getName] $inst
            }
        }
        set plans {}
        set placed_groups {}
        dict for {leaf_name insts} $groups {
            foreach cluster [clusters $insts] {
                lappend placed_groups $leaf_name $cluster
            }
        }
        foreach {leaf_name insts} $placed_groups {
            set driver [driver_of [$block findNet $leaf_name]]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                puts "$clock port registers on $leaf_name: no buffer drives them"
                continue
            }
            set fast 0.0
            set slow 0.0
            set centre_x 0.0
            set centre_y 0.0
            foreach inst $insts {
                lassign [arrivals [$inst findITerm CLK]] early late
                set fast [expr {$fast + $early / [llength $insts]}]
                set slow [expr {$slow + $late / [llength $insts]}]
                lassign [$inst getLocation] x y
                set centre_x [expr {$centre_x + double($x) / [llength $insts]}]
                set centre_y [expr {$centre_y + double($y) / [llength $insts]}]
            }
            set gate_limit [expr {$gate_feed_um * [$block getDbUnitsPerMicron]}]
            lassign [arrivals [$driver findITerm A]] driver_fast driver_slow
            set leaf_fast [expr {$fast - $driver_fast}]
            set leaf_slow [expr {$slow - $driver_slow}]
            set best [list "" 0 [expr {max(abs($fast - $mean_fast), abs($slow - $mean_slow))}]]
            set buffer $driver
            while {$buffer ne "" && [string match BUF* [[$buffer getMaster] getName]]} {
                set feed [[$buffer findITerm A] getNet]
                set source [driver_of $feed]
                if {$source ne "" && ![string match BUF* [[$source getMaster] getName]]} {
                    lassign [$source getLocation] x y
                    if {abs($x - $centre_x) + abs($y - $centre_y) > $gate_limit} break
                }
                lassign [arrivals [$buffer findITerm A]] feed_fast feed_slow
                for {set count 0} {$count <= 8} {incr count} {
                    set error [expr {max(abs($feed_fast + $count * $step + $leaf_fast - $mean_fast), \
                        abs($feed_slow + $count * $slow_step + $leaf_slow - $mean_slow))}]
                    if {$error < [lindex $best 2] - 2.0} {
                        set best [list $feed $count $error]
                    }
                }
                set buffer [driver_of $feed]
            }
            lassign $best feed count error
            if {$feed eq ""} {
                puts [format "%s port registers on %s: %d at %+.1f ps at SS and %+.1f at FF from the mean, no better feed" \
                    $clock $leaf_name [llength $insts] [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}]]
                continue
            }
            lappend plans [list $insts $feed $count]
            puts [format "%s port registers on %s: %d at %+.1f ps at SS and %+.1f at FF from the mean, now from %s and %d delay cells, about %.1f ps off" \
                $clock $leaf_name [llength $insts] [expr {$slow - $mean_slow}] [expr {$fast - $mean_fast}] [$feed getName] $count $error]
        }
        set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
        set index 0
        foreach plan $plans {
            lassign $plan insts feed count
            while {[$block findInst port_clock_buffer_$index] ne "NULL" || [$block findNet port_clock_$index] ne "NULL"} {
                incr index
            }
            set x 0
            set y 0
            foreach inst $insts {
                lassign [$inst getLocation] inst_x inst_y
                incr x $inst_x
                incr y $inst_y
            }
            set buffer [odb::dbInst_create $block $master port_clock_buffer_$index]
            $buffer setLocation [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]
            $buffer setPlacementStatus PLACED
            set net [odb::dbNet_create $block port_clock_$index]
            $net setSigType CLOCK
            [$buffer findITerm Y] connect $net
            [$buffer findITerm A] connect $feed
            if {$count} {
                insert_delay [$buffer findITerm A] $count
            }
            set old_leaves {}
            foreach inst $insts {
                set pin [$inst findITerm CLK]
                dict set old_leaves [[$pin getNet] getName] 1
                $pin disconnect
                $pin connect $net
            }
            foreach leaf_name [dict keys $old_leaves] {
                remove_idle [$block findNet $leaf_name]
            }
        }
        puts "$clock: [llength $plans] port register groups on new leaves"
    }

    # A leaf that has lost every register goes, with the buffers above it that then drive
    # nothing.
    proc remove_idle {net} {
        while {$net ne "NULL"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} return
            }
            if {[llength [$net getBTerms]]} return
            set driver [driver_of $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
            set feed [[$driver findITerm A] getNet]
            puts "removed [$driver getName], which drove nothing"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $feed
        }
    }

    variable tree_cache {}
    proc tree_nets_cached {clock} {
        variable tree_cache
        if {![dict exists $tree_cache $clock]} {
            dict set tree_cache $clock [lmap net [tree_nets $clock] {$net getName}]
        }
        return [dict get $tree_cache $clock]
    }

    # A leaf whose registers' clock pins see more than the limit of slew at SS is split in
    # two along its longer side: a copy of its buffer, on the same feed, takes the far half.
    proc split_leaves {clock limit} {
        set block [ord::get_db_block]
        set splits {}
        foreach net [tree_nets $clock] {
            set driver [driver_of $net]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
            set sinks {}
            set worst 0.0
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal] || ![is_register [$iterm getInst]]} continue
                set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
                lappend sinks $iterm
            }
            if {$worst > $limit && [llength $sinks] >= 2} {
                lappend splits [list $net $driver $sinks $worst]
            }
        }
        set index 0
        foreach split $splits {
            lassign $split net driver sinks worst
            set points [lmap iterm $sinks {concat [list $iterm] [[$iterm getInst] getLocation]}]
            set xs [lmap point $points {lindex $point 1}]
            set ys [lmap point $points {lindex $point 2}]
            set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
            set points [lsort -integer -index $axis $points]
            set half [expr {[llength $points] / 2}]
            set near [lrange $points 0 $half-1]
            set far [lrange $points $half end]
            while {[$block findInst clock_split_$index] ne "NULL" || [$block findNet clock_split_net_$index] ne "NULL"} {
                incr index
            }
            set copy [odb::dbInst_create $block [$driver getMaster] clock_split_$index]
            set copy_net [odb::dbNet_create $block clock_split_net_$index]
            $copy_net setSigType CLOCK
            [$copy findITerm A] connect [[$driver findITerm A] getNet]
            [$copy findITerm Y] connect $copy_net
            foreach group [list $near $far] inst [list $driver $copy] {
                set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
                set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            foreach point $far {
                set iterm [lindex $point 0]
                $iterm disconnect
                $iterm connect $copy_net
            }
            puts [format "%s: leaf %s split, %d and %d registers, %.1f ps of slew at SS" $clock [$net getName] [llength $near] [llength $far] $worst]
        }
        return [llength $splits]
    }
}
