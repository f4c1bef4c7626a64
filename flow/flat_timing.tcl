source $::env(FLOW_DIR)/asap7.tcl
sta::set_thread_count $::env(THREADS)

set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

proc must {command} {
    if {[catch {uplevel 1 $command} message]} {
        fail "[lindex $command 0]: $message"
        finish
    }
}

proc finish {} {
    global failures label
    if {$failures} {
        puts "flat timing $label: $failures failures"
        exit 1
    }
    puts "flat timing $label: pass"
    exit 0
}

set mode $::env(MODE)
set corner $::env(CORNER)
set design [expr {[info exists ::env(TOP_DESIGN)] ? $::env(TOP_DESIGN) : "stereo_engine"}]
set label "$design $mode $corner"
set top_out $::env(TOP_OUT)
set slice_out [expr {[info exists ::env(SLICE_OUT)] ? $::env(SLICE_OUT) : ""}]

# inputs: each level's netlist and extracted parasitics as signoff writes them
set corner_names {slow SS fast FF}
if {![dict exists $corner_names $corner]} {
    fail "corner $corner is neither slow nor fast"
    finish
}
set kit_corner [dict get $corner_names $corner]
set sdc constraints/$design.$mode.sdc
set top_netlist $top_out/layout/final.v
set top_spef $top_out/parasitics/$kit_corner.spef
set inputs [list $sdc $top_netlist $top_spef]

# The top instantiates the slice as a module, so its netlist decides whether the slice's
# netlist and parasitics are needed.
set slices {}
if {[file exists $top_netlist]} {
    set handle [open $top_netlist]
    set slices [regexp -all -inline -line {^\s*stereo_slice\s+(\S+)\s*\(} [read $handle]]
    close $handle
    set slices [lmap {match name} $slices {set name}]
}
set slice_netlist $slice_out/layout/final.v
set slice_spef $slice_out/parasitics/$kit_corner.spef
if {[llength $slices] && $slice_out eq ""} {
    fail "the top holds [llength $slices] slices and SLICE_OUT is not set"
} elseif {[llength $slices]} {
    lappend inputs $slice_netlist $slice_spef
} elseif {$design eq "stereo_engine" && [file exists $top_netlist]} {
    fail "no stereo_slice instance found in $top_netlist"
}
foreach file $inputs {
    if {![file readable $file]} {
        fail "missing $file"
    }
}
if {$failures} {
    finish
}
pass "inputs read from $top_out[expr {[llength $slices] ? " and $slice_out, [llength $slices] slices" : ""}]"

# kit cells at one corner and the SRAM's typical view; the slices as netlists, not views
foreach lib [kit_liberty $kit_corner] {
    read_liberty $lib
}
read_liberty $sram_liberty
if {[llength $slices]} {
    must {read_verilog $slice_netlist}
}
must {read_verilog $top_netlist}
must {link_design $design}

must {read_spef $top_spef}
foreach instance $slices {
    must {read_spef -path $instance $slice_spef}
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, which would leave the
# gated registers untimed in shift. Their SE pins are set free before the SDC holds scan_en.
if {$mode eq "shift"} {
    set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
    set_logic_dc [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# The SDC measures the tree's mean arrival as it is read, so it comes after the parasitics.
set ::clock_tree_built 1
must {read_sdc $sdc}

# Drivers with nothing to load, such as unused SRAM outputs, carry no parasitics and are
# left out of the count. A net that leaves its level counts as loaded.
proc loaded {name} {
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input" || [get_property $pin is_hierarchical]} {
            return 1
        }
    }
    return [expr {[llength [get_ports -quiet -filter "direction == output" [get_full_name $net]]] > 0}]
}

# Partly annotated drivers list their bare loads below them, one space further in.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set section ""
set bare 0
set missing {}
set partial {}
foreach line [split $annotation "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> part]} {
        set section [expr {$part eq "" ? "unannotated" : "partial"}]
    } elseif {![regexp {^ (\S+)$} $line -> name]} {
        continue
    } elseif {$section eq "unannotated"} {
        if {[loaded $name]} {
            lappend missing $name
        } else {
            incr bare
        }
    } elseif {$section eq "partial"} {
        lappend partial $name
    }
}
if {$section ne "partial"} {
    fail "parasitic annotation report not understood:\n$annotation"
} elseif {[llength $missing] || [llength $partial]} {
    fail "[llength $missing] loaded drivers without parasitics, [llength $partial] partly annotated, first [lrange [concat $missing $partial] 0 4]"
} else {
    pass "every loaded net annotated ($bare drivers with no load left bare)"
}

# Register clock arrivals on clk_core, midway between early and late, by instance. The
# SRAMs and clock gates are no registers here.
set arrivals {}
foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {$cell eq $sram_master || [string match ICG* $cell]} continue
    if {"clk_core" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set name [get_full_name $pin]
    set time [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}]
    dict set arrivals [string range $name 0 [string last / $name]-1] $time
}

set top_times {}
set slice_times {}
dict for {name time} $arrivals {
    if {[lindex [split $name /] 0] in $slices} {
        lappend slice_times $time
    } else {
        lappend top_times $time
    }
}

proc insertion {times} {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [list $mean [format "%.1f ps mean (%d registers, %.1f to %.1f)" $mean [llength $times] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]]
}

# The top's clock tree is balanced to 5% of the func period, so the slices' registers must
# lie that close to the top's own on average. Shift mode keeps the same bound on the same tree.
set balance [expr {0.05 * $::env(PERIOD_PS)}]
if {![llength $top_times]} {
    fail "clk_core $mode $corner: no registers at the top"
} elseif {![llength $slices]} {
    puts "     clk_core $mode $corner: insertion [lindex [insertion $top_times] 1]"
    puts "skip slice insertion and slice ports, $design holds no slices"
} elseif {![llength $slice_times]} {
    fail "clk_core $mode $corner: no registers inside the slices"
} else {
    lassign [insertion $slice_times] slice_mean slice_figures
    lassign [insertion $top_times] top_mean top_figures
    set apart [expr {abs($slice_mean - $top_mean)}]
    set figures [format "clk_core %s %s: insertion at the slices %s, at the top %s, %.1f ps apart (at most %.1f)" \
        $mode $corner $slice_figures $top_figures $apart $balance]
    if {$apart > $balance} {
        fail $figures
    } else {
        pass $figures
    }
}

# Registers at both ends of each slice port: inside the slice, the one behind an input
# pin or ahead of an output pin, and outside it, in the top or the next slice, the one at
# the other end. Any register before a pin reaches any register after it.
proc registers_at {pins slice within} {
    global arrivals
    set found {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set inst [string range $name 0 [string last / $name]-1]
        if {[dict exists $arrivals $inst] && [string match $slice/* $inst] == $within} {
            dict set found $inst [dict get $arrivals $inst]
        }
    }
    return $found
}

set worst {}
set crossings 0
foreach slice $slices {
    foreach pin [get_pins $slice/*] {
        if {[get_property $pin direction] eq "input"} {
            set outer [registers_at [get_fanin -to $pin -startpoints_only -flat] $slice 0]
            if {![dict size $outer]} continue
            set inner [registers_at [get_fanout -from $pin -endpoints_only -flat] $slice 1]
        } else {
            set outer [registers_at [get_fanout -from $pin -endpoints_only -flat] $slice 0]
            if {![dict size $outer]} continue
            set inner [registers_at [get_fanin -to $pin -startpoints_only -flat] $slice 1]
        }
        if {![dict size $inner]} continue
        incr crossings
        set inner [lsort -real -stride 2 -index 1 $inner]
        set outer [lsort -real -stride 2 -index 1 $outer]
        foreach {early late} [list $inner $outer $outer $inner] {
            set difference [expr {[lindex $late end] - [lindex $early 1]}]
            if {![llength $worst] || $difference > [lindex $worst 0]} {
                set worst [list $difference [get_full_name $pin] [lindex $early 0] [lindex $early 1] [lindex $late end-1] [lindex $late end]]
            }
        }
    }
}
if {[llength $slices] && !$crossings} {
    fail "clk_core $mode $corner: no register pair found across the slice ports"
} elseif {$crossings} {
    lassign $worst difference pin early early_time late late_time
    puts [format "     clk_core %s %s: %d slice pins between registers, clock arrivals up to %.1f ps apart through %s, %s at %.1f and %s at %.1f" \
        $mode $corner $crossings $difference $pin $early $early_time $late $late_time]
}

# slack, with the worst paths left in the log
report_checks -path_delay max -group_path_count 5 -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1

proc slack_ps {value} {
    set ps [sta::time_sta_ui $value]
    if {![string is double -strict $ps] || abs($ps) > 1e9} {
        return ""
    }
    return [format %.1f $ps]
}

set setup [slack_ps [sta::worst_slack_cmd max]]
set total [slack_ps [sta::total_negative_slack_cmd max]]
set hold [slack_ps [sta::worst_slack_cmd min]]
if {$setup eq "" || $total eq ""} {
    fail "setup $mode $corner: no timed path"
} elseif {$setup < 0} {
    fail "setup $mode $corner: WNS $setup ps, TNS $total ps"
} else {
    pass "setup $mode $corner: WNS $setup ps, TNS $total ps"
}
if {$hold eq ""} {
    fail "hold $mode $corner: no timed path"
} elseif {$hold < 0} {
    fail "hold $mode $corner: WNS $hold ps"
} else {
    pass "hold $mode $corner: WNS $hold ps"
}

finish
