source flow/settings/common.tcl
set handoff_dir $::env(HANDOFF_DIR)

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_cells {
    read_lef $platform/lef/$macro.lef
}
read_def $flow_dir/6_final.def

# the extractor takes cut resistance from the technology, which has none, so the platform's
# via values (kohm a cut) are set there
set rc_settings [open $platform/setRC.tcl]
foreach line [split [read $rc_settings] \n] {
    if {[regexp {^set_layer_rc -via (V[0-9]+) -resistance ([-0-9.eE+]+)} $line -> via kohm]} {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kohm * 1000}]
    }
}
close $rc_settings

# the kit has one set of extraction rules, so every corner's SPEF holds the same values
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner {SS FF} {
    write_spef $handoff_dir/itx_$corner.spef
}
