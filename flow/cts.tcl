set checkpoint detail_place
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# One tie cell drove six flops across the slice, at 6 ns of slew: give every load its own.
repair_tie_fanout -separation 0.5 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0.5 TIEHIx1_ASAP7_75t_L/H

# The tree builder gives macros a tree of their own, which clocks them well ahead of the
# flops and costs hold buffers on every SRAM input. Take the SRAM clock pins off the clock
# net here and hang them on the register tree once it is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set pin [$inst findITerm clk]
    dict set sram_clocks [$inst getName] [[$pin getNet] getName]
    $pin disconnect
}

# clock wires on M5 rather than the platform's average of all layers
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# the net at the root of a clock net through buffers alone, or nothing behind a gate
proc buffered_root {net} {
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return $net
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
}

# register leaves: clock buffers that drive flops, with their root net
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match *DF* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$driver eq "" || !$registers || ![string match BUF* [[$driver getMaster] getName]]} continue
    set root [buffered_root $net]
    if {$root ne ""} {
        lappend leaves [list $net $driver [$root getName]]
    }
}

# port delays now count from the tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_dont_use [get_lib_cells $dont_use_cells]
estimate_parasitics -placement

# Each SRAM clock pin gets a buffer of its own beside the pin, fed from the net above the
# nearest register leaf that clocks it closest to, and not after, the flops' mean arrival
# at FF. The leaves run up to 120 um from the north stacks, and one of them would clock an
# SRAM 170 ps after the flops.
set clock_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clearance [expr {round(0.5 * $dbu)}]
set index 0
dict for {name root} $sram_clocks {
    set sram [$block findInst $name]
    set pin [$sram findITerm clk]
    lassign [$pin getAvgXY] found x y
    set nearest ""
    set distance 1e30
    foreach leaf $leaves {
        lassign $leaf net driver leaf_root
        if {$leaf_root ne $root} continue
        lassign [$driver getLocation] driver_x driver_y
        set length [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$length < $distance} {
            set distance $length
            set nearest $driver
        }
    }
    if {$nearest eq ""} {
        error "no register leaf of $root for the clock pin of $name"
    }

    # beside the SRAM's placement blockage, on the side of its pins
    set box [$sram getBBox]
    foreach blockage [$block getBlockages] {
        set keep [$blockage getBBox]
        if {[$keep xMin] <= [$box xMin] && [$keep xMax] >= [$box xMax] && [$keep yMin] <= [$box yMin] && [$keep yMax] >= [$box yMax]} {
            set box $keep
        }
    }
    if {[$sram getOrient] eq "MY"} {
        set buffer_x [expr {[$box xMax] + $clearance}]
    } else {
        set buffer_x [expr {[$box xMin] - $clearance - [$clock_master getWidth]}]
    }
    set buffer [odb::dbInst_create $block $clock_master sram_clock_buffer_$index]
    $buffer setLocation $buffer_x [expr {min($y, [[$block getCoreArea] yMax] - [$clock_master getHeight])}]
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net

    # try each net from the leaf's input up to the root
    set target [mean_clock_arrival $root fast]
    set choice ""
    set feed [[$nearest findITerm A] getNet]
    while {$feed ne "NULL"} {
        [$buffer findITerm A] connect $feed
        estimate_parasitics -placement
        set arrival [get_property [get_pins $name/clk] arrival_min_rise]
        puts "sram $name from [$feed getName]: [format %.1f $arrival] ps, flops [format %.1f $target] ps"
        if {$choice eq "" || ($arrival <= $target && ($chosen_arrival > $target || $arrival > $chosen_arrival)) ||
            ($arrival > $target && $chosen_arrival > $target && $arrival < $chosen_arrival)} {
            set choice $feed
            set chosen_arrival $arrival
        }
        set upstream ""
        foreach iterm [$feed getITerms] {
            if {[$iterm isOutputSignal]} {
                set upstream [$iterm getInst]
            }
        }
        if {$upstream eq ""} break
        set feed [[$upstream findITerm A] getNet]
    }
    [$buffer findITerm A] connect $choice
    estimate_parasitics -placement
    puts "sram $name clock from [$choice getName] by [$buffer getName]"
    incr index
}
global_connect
detailed_placement
estimate_parasitics -placement
stage_report tree

# Hold is repaired with a margin for routing, at both corners: FF binds, and every SRAM
# input needs 50 ps of hold at any corner.
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_utilization $::env(MAX_UTILIZATION)
# At the top, the slices' outputs reach the merge registers ahead of their clock, which the
# tree builder delays to balance the slices' insertion, and nearly 2,000 paths need hold
# buffers. The buffer limit is raised for them.
repair_timing -hold -hold_margin 15 -max_buffer_percent 60 -max_utilization $::env(MAX_UTILIZATION)
set returned [cap_slvt $::env(SLVT_SHARE)]
puts "slvt: $returned cells returned to LVT"
detailed_placement
optimize_mirroring
check_placement
global_connect

estimate_parasitics -placement
source $::env(FLOW_DIR)/clock_report.tcl
clock_report cts
stage_report cts
write_db $out/cts.odb
