set checkpoint floorplan
source $::env(FLOW_DIR)/open.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2 and straps on M5 feed the spine and the channels. M6 and M7 carry them
# up to the mesh on M8 and M9, whose straps are the block's supply pins under the bumps.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 25.0 -offset 5.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# the default via arrays between these straps break the kit's cut spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The M6 straps that cross a slice drop onto its M5 supply pins. The core's straps stop at
# this halo: 1 um of it below a slice left the top rail of the last row under the slice
# without a via to M5 from one channel to the next, 37 um of bare rail at 15 mV of drop.
define_pdn_grid -name slices -macro -cells stereo_slice -voltage_domains CORE -halo {1 0.3 1 0.3}
add_pdn_connect -grid slices -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

stage_report pdn
write_db $out/pdn.odb
