source flow/corners.tcl
set mode $::env(MODE)
set flow_sdc constraints/itx_$mode.sdc
load_stage_by_corner 6_1_fill
extract_parasitics -for_timing -ext_model_file $rc_rules

# worst setup slack at each corner into and out of every macro group, and worst hold
set groups {u_coef_buffer u_transpose_buffer u_reorder_buffer}
set misses 0
foreach group $groups {
    set macros [get_cells -hierarchical $group.u_bank*.u_macro]
    set inputs [get_pins -of_objects $macros -filter "direction == input"]
    set inputs [lsearch -all -inline -not -regexp [lmap pin $inputs { get_full_name $pin }] {/(clk|wclk|rclk)$}]
    set outputs [get_pins -of_objects $macros -filter "direction == output"]
    foreach corner $analysis_corners {
        foreach {kind pins} [list into [get_pins $inputs] out_of $outputs] {
            set arguments [expr {$kind eq "into" ? [list -to $pins] : [list -from $pins]}]
            foreach delay {max min} {
                with_output_to_variable text {
                    report_checks {*}$arguments -corner $corner -path_delay $delay -format end -group_path_count 1
                }
                set slack ""
                regexp {\s([-0-9.]+) \((MET|VIOLATED)\)} $text -> slack
                if {$slack eq ""} { error "macro paths: no $delay path $kind $group at $corner" }
                puts [format "macro paths: %-5s %-18s %-6s %-4s %s slack %8.1f ps" $mode $group $kind $corner \
                    [expr {$delay eq "max" ? "setup" : "hold "}] $slack]
                if {$slack < 0} { incr misses }
            }
        }
    }
}
puts "macro paths check: $mode, $misses of [expr {[llength $groups] * 2 * 2 * [llength $analysis_corners]}] readings below zero"
