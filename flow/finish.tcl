set checkpoint eco
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/clock_report.tcl
set reports $out/reports

# Fill without decap: decap cells added after routing can break spacing to the wires.
filler_placement [concat {*}[lmap flavour {L SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
check_placement
global_connect

check_antennas -report_file $reports/final.antenna.rpt

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v

# one extraction, read into both corners
source $::env(FLOW_DIR)/extract.tcl
extract_routed routed
write_spef $out/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out/final.spef
}

# port delays from the tree's mean arrival, measured on the extracted wires
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
clock_report final
report_design_area
stage_report final
