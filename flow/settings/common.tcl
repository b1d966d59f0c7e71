set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)

set site_name asap7sc7p5t
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavor {R L SL} {
    lappend cell_lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
set macro_cells {fakeram_256x64 fakeregfile_128x64}

# the kit ships two releases of some libraries, so a pattern must name exactly one file
proc one_library {pattern} {
    set found [glob -nocomplain $pattern]
    if {[llength $found] != 1} {
        error "Liberty: $pattern matches [llength $found] files, not one"
    }
    return [lindex $found 0]
}

# slow corner only until the clock tree stage
set liberty_files {}
foreach flavor {RVT LVT SLVT} {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend liberty_files [one_library $platform/lib/NLDM/asap7sc7p5t_${group}_${flavor}_SS_nldm_*.lib.gz]
    }
    lappend liberty_files [one_library $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_SS_nldm_*.lib]
}
foreach macro $macro_cells {
    lappend liberty_files $platform/lib/NLDM/$macro.lib
}

set dont_use_cells $::env(DONT_USE_CELLS)

set min_signal_layer M2
set max_signal_layer M7
