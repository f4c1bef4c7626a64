# Routing violations that the last routing pass left. The router reports every violation on
# the die in each pass, and a pass keeps the nets that it was not asked to route again, so a
# violation that its search and repair could not mend stays on: in clean-2's base top a hold
# buffer that the hold round put under u_slice2's edge left one spine net with an M2 jog on
# the last track below the slice, whose two via ends on M3 lay 16 nm from the slice's M3
# obstruction (18 nm needed), through the two passes after it, each of which ended on them.
# Routed again alone, with every other wire kept, the net came out the same way (a trial of
# this stage without the band below: two violations again, at 218.52 and 234.07 um).
#
# So the nets named in the latest report lose their wires, and where a violation lies
# between a net and a hardened block, a keep-out band on the violation's layer runs along
# that edge of the block while they are routed again: from the block's edge out to one
# minimum spacing beyond the violating shape's near side, so that the violating position is
# blocked outright while a shape one spacing further out stays legal against the band. The
# bands go before the database is written. Sessions of their own (ROUTE_PHASE=check) then
# run the router's rule check (drt::check_drc) within 2 um of each band on the database
# before the stage and on its result, since the check of a part of the die also reports
# shapes that the router's full passes accept; a violation there counts if the database
# before did not have it or if it lies between a net and a block. Away from the bands the
# router's report of the stage stands. Checks and routing do not share a session, so that
# neither works on what the router loaded for the other.
#
# ROUTE_STAGES lists the database before the first routing pass and then every routing pass
# in order. A pass that routed nothing writes no report, so the latest report is the last
# one written after the database that its pass started from; none such stops the stage.
set phase [expr {[info exists ::env(ROUTE_PHASE)] ? $::env(ROUTE_PHASE) : "route"}]
set checkpoint [expr {$phase eq "route" ? $::env(ROUTE_FROM) : $::env(ROUTE_CHECK)}]
source $::env(FLOW_DIR)/open.tcl
set reports $out/reports
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# The violations of a router's report: a list of {type sources layer x1 y1 x2 y2} in DBU.
proc read_violations {path} {
    global dbu
    set handle [open $path]
    set text [read $handle]
    close $handle
    set violations {}
    set type ""
    set sources {}
    foreach line [split $text "\n"] {
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            set sources {}
        } elseif {[regexp {^\s*srcs:(.*)$} $line -> found]} {
            set sources [split [string trim $found]]
        } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)$} $line -> x1 y1 x2 y2 layer]} {
            if {$type eq ""} {
                error "eco_route: bbox before a violation type in $path: $line"
            }
            lappend violations [list $type $sources $layer {*}[lmap v [list $x1 $y1 $x2 $y2] {expr {round($v * $dbu)}}]]
            set type ""
        } elseif {[string trim $line] ne ""} {
            error "eco_route: line not understood in $path: $line"
        }
    }
    if {$type ne ""} {
        error "eco_route: violation without a bbox at the end of $path"
    }
    return $violations
}

proc violation_nets {violations} {
    set nets {}
    foreach violation $violations {
        foreach source [lindex $violation 1] {
            if {[string match net:* $source]} {
                dict set nets [string range $source 4 end] 1
            }
        }
    }
    return [dict keys $nets]
}

# the keep-out band for a violation between a net and a hardened block, or nothing
proc keep_out_band {violation} {
    global block tech
    lassign $violation type sources layer x1 y1 x2 y2
    set inst ""
    set named 0
    foreach source $sources {
        if {[string match inst:* $source]} {
            set candidate [$block findInst [string range $source 5 end]]
            if {$candidate ne "NULL" && [[$candidate getMaster] isBlock]} {
                set inst $candidate
            }
        } elseif {[string match net:* $source]} {
            set named 1
        }
    }
    if {$inst eq "" || !$named} {
        return {}
    }
    set spacing [[$tech findLayer $layer] getSpacing]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] bx1 by1 bx2 by2
    # the edge that the violation touches from outside the block
    if {$y2 <= $by1} {
        return [list $layer $bx1 [expr {$y1 - $spacing}] $bx2 $by1]
    } elseif {$y1 >= $by2} {
        return [list $layer $bx1 $by2 $bx2 [expr {$y2 + $spacing}]]
    } elseif {$x2 <= $bx1} {
        return [list $layer [expr {$x1 - $spacing}] $by1 $bx1 $by2]
    } elseif {$x1 >= $bx2} {
        return [list $layer $bx2 $by1 [expr {$x2 + $spacing}] $by2]
    }
    return {}
}

# within 2 um of a band
proc near_band {violation bands} {
    global dbu
    set reach [expr {2 * $dbu}]
    lassign [lrange $violation 3 6] vx1 vy1 vx2 vy2
    foreach band $bands {
        lassign $band layer x1 y1 x2 y2
        if {$vx2 >= $x1 - $reach && $vx1 <= $x2 + $reach && $vy2 >= $y1 - $reach && $vy1 <= $y2 + $reach} {
            return 1
        }
    }
    return 0
}

proc write_list {path items} {
    set handle [open $path w]
    foreach item $items {
        puts $handle $item
    }
    close $handle
}

proc read_list {path} {
    if {![file exists $path]} {
        error "eco_route: $path is missing"
    }
    set handle [open $path]
    set items [lsearch -all -inline -not [split [read $handle] "\n"] {}]
    close $handle
    return $items
}

if {$phase eq "check"} {
    # the router's rule check within 2 um of each band, on the database ROUTE_CHECK
    set found {}
    foreach band [read_list $reports/eco_route.bands] {
        set reach [expr {2 * $dbu}]
        lassign $band layer x1 y1 x2 y2
        set report $reports/eco_route.check.rpt
        file delete $report
        drt::check_drc -box [list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]] -output_file $report
        if {![file exists $report]} {
            error "eco_route: the rule check around $band wrote no report"
        }
        lappend found {*}[read_violations $report]
    }
    write_list $reports/eco_route.$checkpoint.check $found
    puts "eco_route: the rule check along the bands finds [llength $found] violations on $checkpoint"
    if {$checkpoint eq "eco_route"} {
        set before {}
        foreach violation [read_list $reports/eco_route.$::env(ROUTE_FROM).check] {
            dict set before $violation 1
        }
        set bands [read_list $reports/eco_route.bands]
        set left {}
        foreach violation [read_violations $reports/eco_route.drc.rpt] {
            if {![near_band $violation $bands]} {
                lappend left $violation
            }
        }
        set elsewhere [llength $left]
        foreach violation $found {
            if {![dict exists $before $violation] || [llength [keep_out_band $violation]]} {
                lappend left $violation
            }
        }
        foreach violation $left {
            puts "eco_route: left: $violation"
        }
        puts "eco_route: $elsewhere violations away from the bands and [expr {[llength $left] - $elsewhere}] along them"
    }
    exit 0
}

set stages [split [string trim $::env(ROUTE_STAGES)]]
set latest ""
for {set index [expr {[llength $stages] - 1}]} {$index >= 1} {incr index -1} {
    set report $reports/[lindex $stages $index].drc.rpt
    set start $out/[lindex $stages [expr {$index - 1}]].odb
    if {[file exists $report] && [file exists $start] && [file mtime $report] >= [file mtime $start]} {
        set latest $report
        break
    }
}
if {$latest eq ""} {
    error "eco_route: no routing report written after its pass's starting database among $stages"
}
set violations [read_violations $latest]
set nets [violation_nets $violations]
puts "eco_route: [file tail $latest] lists [llength $violations] violations on [llength $nets] nets"

set bands {}
foreach violation $violations {
    set band [keep_out_band $violation]
    if {[llength $band] && $band ni $bands} {
        lappend bands $band
    }
}
write_list $reports/eco_route.bands $bands
file delete $reports/eco_route.drc.rpt
if {[llength $nets]} {
    global_route -start_incremental
    global_route -end_incremental
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "eco_route: net $name of the report is not in the database"
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set obstructions {}
    foreach band $bands {
        lassign $band layer x1 y1 x2 y2
        lappend obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
        puts "eco_route: keep-out band on $layer: [lmap v [list $x1 $y1 $x2 $y2] {expr {$v / double($dbu)}}] um"
    }
    puts "eco_route: routes again: [join $nets {, }]"
    detailed_route -output_drc $reports/eco_route.drc.rpt -drc_report_iter_step 5 -verbose 1
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }
} else {
    # nothing to route: the report of the stage is the one before it
    file copy $latest $reports/eco_route.drc.rpt
}
check_antennas -report_file $reports/eco_route.antenna.rpt

write_db $out/eco_route.odb
