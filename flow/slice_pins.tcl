set pin_width 0.024
set strap_span [expr {2 * $strap_width + $strap_spacing}]

# M5 tracks along the south edge that no supply strap covers
proc free_south_tracks {width} {
    global strap_pitch strap_offset strap_span
    set tracks {}
    for {set x 0.252} {$x < $width - 0.24} {set x [expr {$x + 0.048}]} {
        set into [expr {fmod($x - $strap_offset + $strap_pitch, $strap_pitch)}]
        if {$into > -0.12 + $strap_pitch || $into < $strap_span + 0.12} continue
        lappend tracks $x
    }
    return $tracks
}

proc port_names {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$term getName]]} {
            lappend names [$term getName]
        }
    }
    return [lsort -dictionary $names]
}

# south edge, M5: broadcast, reset and scan at the west end, then the clock, then results
set south_pins {}
foreach pattern {bc_* rst_n scan_en test_mode scan_in* scan_out* clk_core lsum_* win_*} {
    lappend south_pins {*}[port_names $pattern]
}
set tracks [free_south_tracks $width]
set gap [expr {double([llength $tracks]) / [llength $south_pins]}]
if {$gap < 1.0} {
    error "the south edge has [llength $tracks] free M5 tracks for [llength $south_pins] pins"
}
set index 0
foreach name $south_pins {
    set x [lindex $tracks [expr {int(($index + 0.5) * $gap)}]]
    place_pin -pin_name $name -layer M5 -location [list $x [expr {$pin_length / 2}]] -pin_size [list $pin_width $pin_length]
    incr index
}

# hop pins, M4: the same heights on both edges, so the right stream runs straight across each channel
set hop_in [concat [port_names hop_in_valid] [port_names hop_in_right_new*] [port_names hop_in_right_old*]]
set hop_out [concat [port_names hop_out_valid] [port_names hop_out_right_new*] [port_names hop_out_right_old*]]
lassign $hop_band bottom top
set step [expr {floor(($top - $bottom) / ([llength $hop_in] - 1) / 0.048) * 0.048}]
foreach in_name $hop_in out_name $hop_out {
    set y [expr {0.012 + round(($bottom - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $in_name -layer M4 -location [list [expr {$pin_length / 2}] $y] -pin_size [list $pin_length $pin_width]
    place_pin -pin_name $out_name -layer M4 -location [list [expr {$width - $pin_length / 2}] $y] -pin_size [list $pin_length $pin_width]
    set bottom [expr {$bottom + $step}]
}
