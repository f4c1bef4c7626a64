set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# flavours by cell suffix: L is the base and SL is capped at a quarter of the cells
set vt_names {L LVT SL SLVT R RVT}

proc kit_liberty {corner {flavours {L SL}}} {
    global lib_dir vt_names
    set files {}
    foreach flavour $flavours {
        set vt [dict get $vt_names $flavour]
        foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$release
        }
    }
    return $files
}

proc kit_lef {{flavours {L SL}}} {
    global platform_dir
    set files {}
    foreach flavour $flavours {
        lappend files $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    return $files
}

set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_liberty $lib_dir/$sram_master.lib

# cells kept out of mapping and repair: the kit's thin cells, scan and gates that
# only the flow places, and DFFHQx4, which has no scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
