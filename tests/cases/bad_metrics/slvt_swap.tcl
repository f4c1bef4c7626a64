read_db $::env(SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# every second LVT cell swapped to its SLVT twin, about half the cells against a share of 25%
set index 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [incr index] % 2} continue
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}

file mkdir [file dirname $::env(BAD_ODB)]
write_db $::env(BAD_ODB)
