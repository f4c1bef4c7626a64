source $::env(FLOW_DIR)/asap7.tcl
set design $::env(DESIGN)
set out $::env(OUT)
set_thread_count $::env(THREADS)

if {[info exists checkpoint]} {
    read_db $out/$checkpoint.odb
} else {
    read_lef $tech_lef
    foreach lef [kit_lef] {
        read_lef $lef
    }
    read_lef $sram_lef
    foreach lef [split [string trim $::env(BLOCK_LEF)]] {
        read_lef $lef
    }
}

# setup at SS, hold at FF, or one of them for a view; the SRAM has only its typical view
set corner_libraries {slow SS fast FF}
if {[info exists ::env(VIEW_CORNER)]} {
    set corner_libraries [list $::env(VIEW_CORNER) [dict get $corner_libraries $::env(VIEW_CORNER)]]
}
define_corners {*}[dict keys $corner_libraries]
foreach {corner kit_corner} $corner_libraries {
    foreach lib [kit_liberty $kit_corner] {
        read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $sram_liberty
}
foreach {corner view} [string trim $::env(BLOCK_VIEWS)] {
    if {[dict exists $corner_libraries $corner]} {
        read_liberty -corner $corner $view
    }
}

if {![info exists checkpoint]} {
    read_verilog $out/synth.v
    link_design $design
}

read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use_cells]

proc cell_count {{pattern *}} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP_PRE ENDCAP_POST}} continue
        if {[string match $pattern [$master getName]]} { incr count }
    }
    return $count
}

# the port, or nothing, at the root of a clock net, through gates, buffers and inverters
proc clock_source {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# synchronizer flops, which stay plain and out of the chains
proc scan_excluded {} {
    global out
    if {![file exists $out/scan_exclude.txt]} {
        return {}
    }
    set handle [open $out/scan_exclude.txt]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

# cells, taps and macros over the core
proc utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
    }
    return [expr {100.0 * $area / [[$block getCoreArea] area]}]
}

# timing, area and flavour share after each stage
proc stage_report {stage} {
    global out
    set reports $out/reports
    file mkdir $reports
    report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/$stage.setup_paths.txt
    report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/$stage.hold_paths.txt
    set cells [cell_count]
    set slvt [cell_count *_ASAP7_75t_SL]
    set summary [open $reports/$stage.summary.txt w]
    puts $summary "stage $stage"
    puts $summary "setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $summary "setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $summary "hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts $summary "cells $cells"
    puts $summary "slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]"
    puts $summary "utilization_pct [format %.1f [utilization]]"
    close $summary
    report_worst_slack -max -digits 1
    report_tns -digits 1
    report_worst_slack -min -digits 1
    puts [exec cat $reports/$stage.summary.txt]
}

# Return the SLVT cells with the most setup slack to LVT until SLVT is within its share.
proc cap_slvt {share} {
    set block [ord::get_db_block]
    set allowed [expr {int(floor($share * [cell_count]))}]
    set ranked {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name]} continue
        set slack 1e30
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
                if {[llength $pin]} {
                    set slack [expr {min($slack, [get_property $pin slack_max])}]
                }
            }
        }
        lappend ranked [list $slack [$inst getName] [string range $name 0 end-1]]
    }
    set excess [expr {[llength $ranked] - $allowed}]
    if {$excess <= 0} {
        return 0
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        lassign $entry slack inst lvt
        replace_cell $inst $lvt
    }
    return $excess
}
