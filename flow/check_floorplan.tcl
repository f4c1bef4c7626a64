set checkpoint $::env(CHECK_STAGE)
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc fail {message} {
    global failures
    incr failures
    puts "FAIL $message"
}

proc pass {message} {
    puts "ok   $message"
}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set width [um [$die dx]]
set height [um [$die dy]]

# constraints: every name matches, every endpoint is constrained
tee -variable sdc_log -quiet "read_sdc $::env(FLOW_SDC)"
set unmatched [regexp -all -line {^.*(not found|matched no|no objects).*$} $sdc_log]
if {$unmatched} {
    fail "$unmatched constraints match nothing:\n$sdc_log"
} else {
    pass "every constraint matches"
}
tee -variable setup_log -quiet {check_setup -unconstrained_endpoints -no_clock -loops -generated_clocks -multiple_clock}
if {[string trim $setup_log] ne ""} {
    fail "check_setup:\n[string range $setup_log 0 2000]"
} else {
    pass "check_setup clean"
}

# macros: inside the die, on the manufacturing grid, fixed, apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
foreach inst $macros {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro $name leaves the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            fail "macros $name and [$other getName] overlap"
        }
    }
}
pass "[llength $macros] macros checked for die, grid, status and overlap"

# supplies: every cell and macro on VDD and VSS
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
            if {$floating <= 5} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            }
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "grid of $net: $message"
    }
}
if {!$floating} {
    pass "every supply pin is connected"
}

# placement and utilization
if {[catch {check_placement} message]} {
    fail "check_placement: $message"
}
# filler cells of the final stage count as free area
set used 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
        set used [expr {$used + [$master getWidth] * double([$master getHeight])}]
    }
}
set percent [expr {100.0 * $used / [[[ord::get_db_block] getCoreArea] area]}]
lassign $::env(UTILIZATION_RANGE) low high
if {$percent < $low || $percent > $high} {
    fail "utilization [format %.1f $percent]% outside $low to $high%"
} else {
    pass "utilization [format %.1f $percent]%"
}
set share [expr {100.0 * [cell_count *_ASAP7_75t_SL] / max(1, [cell_count])}]
if {$share > 100.0 * $::env(SLVT_SHARE)} {
    fail "SLVT [format %.1f $share]% of cells"
} else {
    pass "SLVT [format %.1f $share]% of cells"
}

source $::env(FLOW_DIR)/check_$design.tcl

# scan chains: from each scan_in, through SI and QN and any buffers, to its scan_out,
# one clock a chain
proc fanout {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach bterm [$net getBTerms] {
            lappend found [$bterm getName]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

if {$checkpoint in {floorplan pdn}} {
    puts "skip scan chains, not yet stitched"
    if {$failures} {
        puts "floorplan check: $failures failures"
        exit 1
    }
    puts "floorplan check: pass"
    exit 0
}

# a hardened block's chains from its chain report: master, pin index -> {clock pin, flops}
set block_chains {}
foreach {master path} $::env(BLOCK_CHAINS) {
    if {![file exists $path]} {
        fail "no chain report $path for $master"
        continue
    }
    set handle [open $path]
    foreach line [split [string trim [read $handle]] "\n"] {
        if {[llength $line] != 6 || [lindex $line 0] ne "chain" || ![string is integer -strict [lindex $line 3]]} {
            fail "unparsed line in $path: $line"
            continue
        }
        dict set block_chains $master [lindex $line 1] [list [lindex $line 2] [lindex $line 3]]
    }
    close $handle
}

# A chain may pass through a block's chain (scan_in[i] to scan_out[i] of the block) and
# go on at this level; the block chain's flops count towards its length and its clock pin's
# root towards its clocks. Chains that pass through no block are this level's own.
set excluded [scan_excluded]
set on_chain {}
set chain_clocks {}
set through_blocks 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} continue
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set block_clocks {}
    set last ""
    set ends 0
    while {$net ne "NULL"} {
        set next ""
        set into_block ""
        foreach load [fanout $net] {
            if {$load eq "scan_out\[$index\]"} {
                set ends 1
            } elseif {[string match *dbITerm* $load] && [[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            } elseif {[string match *dbITerm* $load] && [[[$load getInst] getMaster] isBlock]
                      && [regexp {^scan_in\[(\d+)\]$} [[$load getMTerm] getName] -> pin]} {
                set into_block [list [$load getInst] $pin]
            }
        }
        if {$into_block ne "" && $next eq ""} {
            lassign $into_block inst pin
            set master [[$inst getMaster] getName]
            if {![dict exists $block_chains $master $pin]} {
                fail "chain $index reaches [$inst getName] scan_in\[$pin\], which no chain report of $master lists"
                break
            }
            lassign [dict get $block_chains $master $pin] clock_pin flops
            incr length $flops
            lappend block_clocks [clock_source [[$inst findITerm $clock_pin] getNet]]
            set last ""
            set net [[$inst findITerm "scan_out\[$pin\]"] getNet]
            continue
        }
        if {$next eq ""} break
        if {[dict exists $on_chain [$next getName]]} {
            fail "scan flop [$next getName] is on two chains"
            break
        }
        dict set on_chain [$next getName] $index
        incr length
        lappend clocks [[[$next findITerm CLK] getNet] getName]
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {$length == 0} {
        continue
    }
    if {!$ends} {
        fail "chain $index does not reach scan_out\[$index\]"
    }
    if {$length > $::env(CHAIN_LIMIT)} {
        fail "chain $index has $length flops, over $::env(CHAIN_LIMIT)"
    }
    set roots [lsort -unique [concat $block_clocks [lmap clock_net $clocks {clock_source [$block findNet $clock_net]}]]]
    if {[llength $roots] != 1} {
        fail "chain $index mixes clocks $roots"
    }
    if {$last ne "" && [$last getName] in $excluded} {
        fail "chain $index ends on synchronizer [$last getName]"
    }
    if {[llength $block_clocks]} {
        incr through_blocks
        puts "     chain $index: $length flops on [lindex $roots 0], [llength $block_clocks] block chain and [llength $clocks] own flops"
    } else {
        dict lappend chain_clocks [lindex $roots 0] $index
        puts "     chain $index: $length flops on [lindex $roots 0]"
    }
}
set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && ![dict exists $on_chain [$inst getName]]} {
        incr loose
    }
    if {[string match DFFHQN* $master] && [$inst getName] ni $excluded} {
        fail "flop [$inst getName] was not replaced by a scan flop"
    }
    if {[$inst getName] in $excluded && [dict exists $on_chain [$inst getName]]} {
        fail "synchronizer flop [$inst getName] is on a chain"
    }
}
if {$loose} {
    fail "$loose scan flops are on no chain"
}
set block_chain_count 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $block_chains $master]} {
        incr block_chain_count [dict size [dict get $block_chains $master]]
    }
}
if {$through_blocks != $block_chain_count} {
    fail "$through_blocks chains pass through blocks, whose reports list $block_chain_count"
} elseif {$block_chain_count} {
    pass "$block_chain_count chains through blocks"
}
dict for {clock count} $::env(SCAN_CHAINS) {
    set found [expr {[dict exists $chain_clocks $clock] ? [llength [dict get $chain_clocks $clock]] : 0}]
    if {$found != $count} {
        fail "$found chains on $clock, expected $count"
    } else {
        pass "$count chains on $clock"
    }
}

if {$failures} {
    puts "floorplan check: $failures failures"
    exit 1
}
puts "floorplan check: pass"
