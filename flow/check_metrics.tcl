set checkpoint $::env(METRICS_STAGE)
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

proc finish {} {
    global failures checkpoint
    if {$failures} {
        puts "metrics $checkpoint: $failures failures"
        exit 1
    }
    puts "metrics $checkpoint: pass"
    exit 0
}

if {![file exists $::env(OUT)/$checkpoint.odb]} {
    fail "missing $::env(OUT)/$checkpoint.odb"
    finish
}
source $::env(FLOW_DIR)/open.tcl
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# starting utilization, cells and macros over the core
if {$checkpoint eq "floorplan"} {
    tee -variable area_report -quiet {report_design_area}
    lassign $::env(STARTING_UTILIZATION_RANGE) low high
    if {![regexp {Design area ([0-9.]+) um\^2 [0-9.]+% utilization} $area_report -> area]} {
        fail "utilization not found in report_design_area:\n$area_report"
        finish
    }
    set core [expr {[[$block getCoreArea] area] / double($dbu) / $dbu}]
    set percent [expr {100.0 * $area / $core}]
    set figures [format "utilization %.1f%% at the floorplan, %.0f of %.0f um2 (%s to %s%%)" $percent $area $core $low $high]
    if {$percent < $low || $percent > $high} {
        fail $figures
    } else {
        pass $figures
    }
    finish
}

# SLVT share of standard cells, taps and fill aside
set cells [cell_count]
set slvt [cell_count *_ASAP7_75t_SL]
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set share_limit [expr {100.0 * $::env(SLVT_SHARE)}]
set figures [format "SLVT %.1f%% of %d cells at %s (at most %.0f%%)" $share $cells $checkpoint $share_limit]
if {!$cells || $share > $share_limit} {
    fail $figures
} else {
    pass $figures
}

if {$design ne "stereo_engine"} {
    finish
}

# slices in one row, u_slice0 at the west, channels of at most 12 um
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "stereo_slice"} {
        lappend slices [list [[$inst getBBox] xMin] $inst]
    }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]
set order [lmap inst $slices {$inst getName}]
set expected {}
for {set index 0} {$index < 8} {incr index} {
    lappend expected u_slice$index
}
set rows [lsort -unique [lmap inst $slices {[$inst getBBox] yMin}]]
set channel_limit 12.0
set channels [lmap west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu)}
}]
if {$order ne $expected} {
    fail "slices west to east: $order"
} elseif {[llength $rows] != 1} {
    fail "slices stand in [llength $rows] rows"
} elseif {[tcl::mathfunc::max {*}$channels] > $channel_limit || [tcl::mathfunc::min {*}$channels] < 0} {
    fail "channels [lmap width $channels {format %.3f $width}] um (0 to $channel_limit)"
} else {
    pass "8 slices in one row west to east, channels [format %.3f [tcl::mathfunc::min {*}$channels]] to [format %.3f [tcl::mathfunc::max {*}$channels]] um (at most $channel_limit)"
}

finish
