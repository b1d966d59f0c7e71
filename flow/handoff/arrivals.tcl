source flow/setup.tcl
source flow/handoff/libraries.tcl

read_corner_libraries $corner
read_db $flow_dir/6_1_fill.odb
read_spef $handoff_dir/itx_$corner.spef

# clock arrival at the register that each port budget counts from
set clock_tree_built 1
read_sdc constraints/itx_func.sdc
set arrivals [open $handoff_dir/arrivals_$corner.txt w]
foreach clock {clk hclk} {
    set reference [lindex [at_mean_arrival $clock] end]
    with_output_to_variable text { report_arrival -digits 3 $reference }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $clock at [get_full_name $reference]"
    }
    puts $arrivals "$clock [get_full_name $reference] $early $late [mean_clock_arrival $clock]"
}
close $arrivals
