source flow/corners.tcl
set mode func
set flow_sdc constraints/itx_func.sdc
load_stage_by_corner 6_1_fill
extract_parasitics -for_timing -ext_model_file $rc_rules

# the engines' register-file reads, with the test bypass in each path
set storage [get_cells -hierarchical u_pass*.u_regfile.storage*]
if {[llength $storage] != 5376} {
    error "read path: expected 5376 register-file flops, found [llength $storage]"
}
foreach corner $analysis_corners {
    with_output_to_variable text {
        report_checks -from $storage -corner $corner -path_delay max -format end -group_path_count 1
    }
    set slack ""
    regexp {\s([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack
    if {$slack eq ""} { error "read path: no path from the register files at $corner" }
    puts [format "read path: func %-4s worst setup slack from the register files %8.1f ps" $corner $slack]
}
report_checks -from $storage -corner slow -path_delay max -fields {slew cap fanout} -digits 1
