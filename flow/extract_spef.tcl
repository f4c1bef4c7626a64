source $::env(FLOW_DIR)/asap7.tcl
set out $::env(OUT)
read_db $out/$::env(SPEF_STAGE).odb
source $::env(FLOW_DIR)/extract.tcl
extract_routed routed
write_spef $out/$::env(SPEF_STAGE).spef
