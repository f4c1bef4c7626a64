# Extraction of a routed database. The technology LEF gives the cuts no resistance, which
# leaves the clock insertion about 100 ps short at SS, so the cuts take the values of the
# platform's RC settings (in kilohms there) first.
proc extract_routed {corner} {
    global platform_dir
    set settings [open $platform_dir/setRC.tcl]
    foreach {line layer kilohms} [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} [read $settings]] {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
    }
    close $settings
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
}
