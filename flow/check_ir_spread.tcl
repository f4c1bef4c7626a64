source $::env(FLOW_DIR)/asap7.tcl
# A new master is known to the timer only in a session that reads it from a database, so
# the load cells are made in a session of their own.
if {$::env(IR_PHASE) eq "prepare"} {
    read_db $::env(ODB)
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    # Each slice draws its current along its supply straps rather than at their centres and
    # ends. Its supply pins leave the nets, and a load cell stands on every 5.4 um of each strap
    # with an equal share of the slice's power. A load cell's pin is that piece of the strap.
    set library [odb::dbLib_create [ord::get_db] spread_loads $tech]
    set step 5400
    set pieces {}
    foreach net_name {VDD VSS} {
        set master [odb::dbMaster_create $library load_$net_name]
        $master setWidth 120
        $master setHeight $step
        $master setType CORE
        set mterm [odb::dbMTerm_create $master $net_name INOUT [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}]]
        odb::dbBox_create [odb::dbMPin_create $mterm] [$tech findLayer M5] 0 0 120 $step
        $master setFrozen
        dict set pieces $net_name $master
    }
    set loads 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        if {[$inst getOrient] ne "R0"} {
            puts "FAIL ir_spread: [$inst getName] is not placed R0"
            exit 1
        }
        lassign [$inst getLocation] origin_x origin_y
        foreach net_name {VDD VSS} {
            set iterm [$inst findITerm $net_name]
            set straps {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5" && [$box getDY] > 10 * $step} {
                        lappend straps [list [expr {$origin_x + [$box xMin]}] [expr {$origin_y + [$box yMin]}] [expr {$origin_y + [$box yMax]}]]
                    }
                }
            }
            $iterm disconnect
            set positions {}
            foreach strap $straps {
                lassign $strap x y0 y1
                for {set y $y0} {$y + $step <= $y1} {incr y $step} {
                    lappend positions [list $x $y]
                }
            }
            foreach position $positions {
                set load [odb::dbInst_create $block [dict get $pieces $net_name] spread_[$inst getName]_${net_name}_[incr loads]]
                $load setLocation {*}$position
                $load setPlacementStatus FIRM
                [$load findITerm $net_name] connect [$block findNet $net_name]
            }
            if {[llength $positions] < 100} {
                puts "FAIL ir_spread: [$inst getName] has only [llength $positions] pieces of $net_name strap"
                exit 1
            }
        }
    }
    write_db $::env(REPORT_DIR)/ir_spread.odb
    puts "ir_spread prepare: $loads strap loads: pass"
    exit 0
}

read_db $::env(REPORT_DIR)/ir_spread.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set limit_pct $::env(IR_LIMIT_PCT)
set supply 0.7

# sheet resistance from the platform's wire settings (kilohms per um at the layer's width),
# vias per cut; M8 and M9 take M7's sheet resistance, since the platform gives them none
set settings [open $platform_dir/setRC.tcl]
foreach {line kind layer kilohms} [regexp -all -inline -line {^set_layer_rc -(layer|via) (\S+) -resistance (\S+)} [read $settings]] {
    set object [$tech findLayer $layer]
    if {$kind eq "layer"} {
        $object setResistance [expr {$kilohms * 1000.0 * [$object getWidth] / 1000.0}]
    } else {
        $object setResistance [expr {$kilohms * 1000.0}]
    }
}
close $settings
foreach layer {M8 M9} {
    [$tech findLayer $layer] setResistance [[$tech findLayer M7] getResistance]
}
[$tech findLayer V9] setResistance [[$tech findLayer V8] getResistance]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# cell power from the sign-off's power run
set powers {}
set handle [open $::env(POWER_TSV)]
gets $handle header
while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage total
    dict set powers [string map {\\ {}} $name] $total
}
close $handle
set count 0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $powers $name]} {
        psm::set_inst_power $inst [sta::cmd_scene] [dict get $powers $name]
        incr count
    }
}
if {$count < 1000} {
    puts "FAIL ir_spread: only $count cells have a power figure"
    exit 1
}

# each slice's power in equal shares over its load cells
set shares {}
foreach inst [$block getInsts] {
    if {[regexp {^spread_(.+)_(VDD|VSS)_\d+$} [$inst getName] -> slice net_name]} {
        dict lappend shares $slice,$net_name $inst
    }
}
if {[dict size $shares] == 0} {
    puts "FAIL ir_spread: no strap loads"
    exit 1
}
dict for {key insts} $shares {
    foreach load $insts {
        psm::set_inst_power $load [sta::cmd_scene] [expr {$::env(SLICE_MW) / 1000.0 / [llength $insts]}]
    }
}
puts "ir_spread: $count cells with power, [dict size $shares] slice supplies on strap loads, [format %.2f $::env(SLICE_MW)] mW a slice"

set failed 0
foreach net_name {VDD VSS} {
    analyze_power_grid -net $net_name -voltage_file $::env(REPORT_DIR)/ir_spread_$net_name.csv
    set worst 0.0
    set where ""
    set handle [open $::env(REPORT_DIR)/ir_spread_$net_name.csv]
    gets $handle header
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] instance terminal layer x y volts
        set drop [expr {$net_name eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set where "$instance ($x, $y)"
        }
    }
    close $handle
    if {$where eq ""} {
        puts "FAIL ir_spread: no node voltages for $net_name"
        exit 1
    }
    set pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$pct <= $limit_pct ? "ok  " : "FAIL"}]
    if {$verdict eq "FAIL"} {
        set failed 1
    }
    puts [format "%s ir_spread %s: %.2f%% (%.1f mV, at most %.1f%%) at %s" $verdict $net_name $pct [expr {$worst * 1000}] $limit_pct $where]
}
if {!$failed} {
    puts "ir_spread: pass"
}
exit $failed
