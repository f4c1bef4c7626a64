# Clock arrivals at FF are read as each register's early latency, the figure that hold binds on.
namespace eval clock_balance {
    variable slice_offset 0.0
    variable slow_slice_offset 0.0
    variable delay_master BUFx2_ASAP7_75t_L
    variable delay_count 0

    # midway between the view's shortest and longest clock path of a slice, in ps
    proc slice_insertion {slice {corner fast}} {
        set block [ord::get_db_block]
        set master [[[$block findInst $slice] getMaster] getName]
        set view ""
        foreach {view_corner file} [string trim $::env(BLOCK_VIEWS)] {
            if {$view_corner eq $corner && [string match */${master}_$corner.lib $file]} {
                set view $file
            }
        }
        if {$view eq ""} {
            error "no $corner view of $master in BLOCK_VIEWS"
        }
        set handle [open $view]
        set text [read $handle]
        close $handle
        set paths {}
        foreach kind {min max} {
            set pattern [string map [list KIND $kind] {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([0-9.]+)"\);}]
            if {![regexp $pattern $text -> rise fall]} {
                error "$view has no ${kind}_clock_tree_path"
            }
            lappend paths [expr {($rise + $fall) / 2.0}]
        }
        return [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]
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
        estimate_parasitics -placement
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
        estimate_parasitics -placement
    }

    # delay of one delay cell driving the next, at FF and SS, from a trial pair that is removed again
    proc measure_step {} {
        variable delay_master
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
        estimate_parasitics -placement
        set steps {}
        foreach property {arrival_min_rise arrival_max_rise} {
            lappend steps [expr {[get_property [get_pins clock_delay_probe_c/A] $property] - [get_property [get_pins clock_delay_probe_b/A] $property]}]
        }
        foreach cell $cells { odb::dbInst_destroy $cell }
        foreach net $nets { odb::dbNet_destroy $net }
        estimate_parasitics -placement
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
}
