# Register clock arrivals at each corner, as the sign-off counts them (macros left out), and
# the slowest clock-pin edges. Needs the flow SDC read with ::clock_tree_built set.
proc clock_report {stage} {
    global out
    set report [open $out/reports/$stage.clock.txt w]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {clock pins} $latencies {
        set times {}
        dict for {pin corners} $pins {
            dict for {corner seconds} $corners {
                dict lappend times $corner [expr {$seconds * 1e12}]
            }
        }
        dict for {corner values} $times {
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
            puts $report [format "%s %s registers %d insertion_min_ps %.1f insertion_mean_ps %.1f insertion_max_ps %.1f skew_ps %.1f" \
                $clock $corner [llength $values] $low $mean $high [expr {$high - $low}]]
        }
    }
    set slews {}
    foreach pin [sta::all_registers -clock_pins] {
        lappend slews [list [get_property $pin slew_max] [get_full_name $pin]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $slews] 0 4] {
        puts $report [format "clock pin slew %.1f ps %s" {*}$entry]
    }
    close $report
    puts [exec cat $out/reports/$stage.clock.txt]
}
