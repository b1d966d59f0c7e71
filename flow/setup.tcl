source flow/settings/common.tcl

set_thread_count $::env(PNR_THREADS)

proc read_libraries {} {
    foreach file $::liberty_files {
        read_liberty $file
    }
}

proc load_stage {stage} {
    read_libraries
    read_db $::flow_dir/$stage.odb
    read_sdc $::env(SDC_FILE)
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
}

proc save_stage {stage} {
    write_db $::flow_dir/$stage.odb
    write_def $::flow_dir/$stage.def
}
