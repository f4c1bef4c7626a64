set checkpoint pdn
source $::env(FLOW_DIR)/open.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set excluded [scan_excluded]

# every plain positive-edge flop becomes SDFHx1 of its own flavour; both have only QN
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx[1-3]_ASAP7_75t_(.*)$} [$master getName] -> flavour]} continue
    if {[$inst getName] in $excluded} {
        incr kept
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped to SDFHx1, $kept synchronizer flops kept"

puts "scan: [cell_count DFFASRHQN*] flops with asynchronous set or reset stay plain"

stage_report scan
write_db $out/scan.odb
