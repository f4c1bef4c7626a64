set source [open $::env(SOURCE_SPEF)]
file mkdir [file dirname $::env(BAD_SPEF)]
set bad [open $::env(BAD_SPEF) w]

# every capacitance on the clock tree's nets (clknet_*) times eight
set clock_nets {}
set scaled 0
set section ""
while {[gets $source line] >= 0} {
    if {[regexp {^\*(\d+) clknet_} $line -> index]} {
        dict set clock_nets $index 1
    } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
        set scaled [dict exists $clock_nets $index]
    } elseif {[regexp {^\*([A-Z_]+)} $line -> section]} {
    } elseif {$scaled && $section eq "CAP" && [regexp {^(.*\s)(\S+)$} $line -> head value]} {
        set line $head[expr {8 * $value}]
    }
    puts $bad $line
}
close $source
close $bad
puts "[dict size $clock_nets] clock nets scaled"
