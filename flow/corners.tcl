# Stages from the clock tree on time the slow and the fast corner together, against the flow's
# own constraints (flow/itx_flow.sdc), which leave the test inputs free.
source flow/setup.tcl

set fast_liberty_files {}
foreach file $liberty_files {
    if {[string match *fake* [file tail $file]]} {
        # the macros have one view, which serves both corners
        lappend fast_liberty_files $file
    } else {
        # the fast view of the slow file's own release, which is what sign-off reads
        lappend fast_liberty_files [one_library [string map {_SS_ _FF_} $file]]
    }
}
set analysis_corners {slow fast}
set flow_sdc flow/itx_flow.sdc
set rc_rules $platform/rcx_patterns.rules

proc read_libraries_by_corner {} {
    define_corners {*}$::analysis_corners
    foreach file $::liberty_files {
        read_liberty -corner slow $file
    }
    foreach file $::fast_liberty_files {
        read_liberty -corner fast $file
    }
}

# the clock tree counts from the next stage on: the SDC then takes port budgets from the mean
# clock arrival at the registers
proc load_stage_by_corner {stage} {
    read_libraries_by_corner
    read_db $::flow_dir/$stage.odb
    set ::clock_tree_built [expr {$stage ni {3_3_detail_place}}]
    read_sdc $::flow_sdc
    if {$::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::min_signal_layer-$::max_signal_layer
}

# worst setup and hold over both corners, and the worst path of each kind at each corner
proc report_corners {label} {
    puts "== $label"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
    foreach corner $::analysis_corners {
        report_checks -corner $corner -path_delay max -format end -group_path_count 3
        report_checks -corner $corner -path_delay min -format end -group_path_count 3
    }
}
