set pin_width 0.032
set pin_length 0.2
set used {}

proc port_names {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

# a pin on the free track nearest the wanted place along an edge; M6 and M7 share the
# 0.064 um pitch at an offset of 0.016 um
proc edge_pin {name edge along} {
    global used width height pin_width pin_length
    set index [expr {round(($along - 0.016) / 0.064)}]
    for {set step 0} {$step < 400} {incr step} {
        set candidate [expr {$index + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
        if {![dict exists $used $edge $candidate]} break
    }
    dict set used $edge $candidate 1
    set at [expr {0.016 + 0.064 * $candidate}]
    switch $edge {
        west  { place_pin -pin_name $name -layer M6 -location [list [expr {$pin_length / 2}] $at] -pin_size [list $pin_length $pin_width] }
        east  { place_pin -pin_name $name -layer M6 -location [list [expr {$width - $pin_length / 2}] $at] -pin_size [list $pin_length $pin_width] }
        south { place_pin -pin_name $name -layer M7 -location [list $at [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
        north { place_pin -pin_name $name -layer M7 -location [list $at [expr {$height - $pin_length / 2}]] -pin_size [list $pin_width $pin_length] }
    }
}

# rectifier link on the west edge and result link on the east edge, both in the spine
set band_bottom 2.0
set band_top [expr {$spine_height - 2.0}]
foreach {edge patterns} {west {pix_valid pix_row_start pix_stripe_start pix_left_* pix_right_* pix_ready} east {res_valid res_data* res_ready}} {
    set names {}
    foreach pattern $patterns {
        lappend names {*}[port_names $pattern]
    }
    set step [expr {($band_top - $band_bottom) / [llength $names]}]
    set along $band_bottom
    foreach name $names {
        edge_pin $name $edge $along
        set along [expr {$along + $step}]
    }
}

# register port on the north edge, over the channel where its repeaters stand
set middle [expr {[lindex [[lindex $slices [expr {$slice_count / 2}]] getOrigin] 0] / double($dbu) - $channel / 2}]
set names {}
foreach pattern {cfg_clk rst_cfg_n reg_req reg_write reg_addr* reg_wdata* reg_ack reg_rdata*} {
    lappend names {*}[port_names $pattern]
}
set along [expr {$middle - 0.32 * [llength $names]}]
foreach name $names {
    edge_pin $name north $along
    set along [expr {$along + 0.64}]
}

# clock and test pins in the middle of the south edge, each slice's scan ports under its own
edge_pin clk_core south $middle
foreach name {scan_en test_mode} {
    edge_pin $name south $middle
}

# The core reset stands under the channel west of u_slice3. Its gates leave 330 ps for the
# path to pix_ready on the west edge and 518 ps for the path to res_valid on the east edge,
# so the pin is set where both have about the same margin.
set reset_along [expr {[lindex [[lindex $slices 3] getOrigin] 0] / double($dbu) - $channel / 2}]
edge_pin rst_core_n south $reset_along
foreach name [concat [port_names scan_in*] [port_names scan_out*]] {
    set net [[$block findBTerm $name] getNet]
    set along $middle
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[[$iterm getInst] getMaster] eq $slice_master} {
                set along [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2.0 / $dbu}]
            }
        }
    }
    edge_pin $name south $along
}
