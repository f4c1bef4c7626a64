yosys -import
source $::env(FLOW_DIR)/asap7.tcl

set design $::env(DESIGN)
set out $::env(OUT)
set period $::env(PERIOD_PS)
set map_flavours $::env(SYNTH_VT)

# kit cells and macros as black boxes
foreach lib [kit_liberty SS] {
    read_liberty -lib -overwrite $lib
}
read_liberty -lib -overwrite $sram_liberty

set slang_args [list -D SYNTHESIS --top $design --keep-hierarchy --ignore-assertions]
foreach directory [split [string trim $::env(INCLUDES)]] {
    lappend slang_args -I $directory
}
# hardened blocks come in as black boxes with their RTL ports
foreach block [split [string trim $::env(BLOCKS)]] {
    lappend slang_args --blackboxed-module $block
}
read_slang {*}$slang_args {*}$::env(SOURCES)
setattr -unset init
hierarchy -check -top $design
chformal -remove
delete t:\$print

# synchronizers stay out of the scan chains, so mark their flops before flattening; the
# front end names each module after its instance, as in synchronizer$stereo_engine.u_sync
yosys proc
foreach module [tee -q -s result.string select -list-mod *] {
    foreach wrapper [split [string trim $::env(SYNC_MODULES)]] {
        if {$module eq $wrapper || [string match "$wrapper\$*" $module]} {
            setattr -set scan_exclude 1 $module/t:\$*dff*
        }
    }
}

# A register that the RTL duplicates for placement carries (* keep *). The attribute lands on
# its wire, which does not stop opt_merge from folding flops with the same inputs into one, so
# it is copied to the flops that drive such wires.
setattr -set keep 1 w:* a:keep %i %ci1 t:\$*dff* %i
foreach cell [tee -q -s result.string select -list t:\$*dff* a:keep %i] {
    log "kept register: $cell"
}

synth -top $design -flatten -booth -noabc -run :fine
synth -top $design -flatten -booth -noabc -extra-map +/choices/kogge-stone.v -run fine:check
yosys rename -wire
opt -purge

# flops: plain DFFHQN, swapped for scan flops by the scan stage
set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
}
dfflibmap -liberty [lindex [kit_liberty SS L] end] {*}$dont_use
opt
setundef -zero

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.9"
close $constraints
set abc_libs {}
foreach lib [kit_liberty SS $map_flavours] {
    lappend abc_libs -liberty $lib
}
abc -D $period -constr $out/abc.constr {*}$abc_libs {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
set stat_libs {}
foreach lib [kit_liberty SS] {
    lappend stat_libs -liberty $lib
}
tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$stat_libs -liberty $sram_liberty

set excluded [open $out/scan_exclude.txt w]
foreach cell [tee -q -s result.string select -list a:scan_exclude] {
    puts $excluded [string map {\\ {}} [lindex [split $cell /] end]]
}
close $excluded

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# The front end hands a black box its localparams as parameters, which the netlist readers
# of the later stages reject, and a hardened block takes no override anyway.
set handle [open $out/synth.v]
set netlist [read $handle]
close $handle
foreach block [split [string trim $::env(BLOCKS)]] {
    regsub -all "\n  $block #\\(\[^;\]*?\n  \\) " $netlist "\n  $block " netlist
}
set handle [open $out/synth.v w]
puts -nonewline $handle $netlist
close $handle
