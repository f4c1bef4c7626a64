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
