source flow/asap7.tcl
foreach lib [kit_liberty SS] {
    read_liberty $lib
}
read_liberty $sram_liberty
read_db $::env(SOURCE_ODB)
source $platform_dir/setRC.tcl

# the placed top's netlist and its estimated parasitics, laid out as in a sign-off folder
file mkdir $::env(BAD_OUT)/layout $::env(BAD_OUT)/parasitics
write_verilog $::env(BAD_OUT)/layout/final.v
estimate_parasitics -placement -spef_file $::env(BAD_OUT)/parasitics/SS.spef
