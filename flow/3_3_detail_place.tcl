source flow/setup.tcl
source flow/settings/place.tcl
load_stage 3_2_scan_stitch

# a buffer at every port; the test inputs are held by case analysis, which buffer_ports passes over
buffer_ports -buffer_cell $port_buffer
foreach port [get_ports {test_mode scan_en scan_in*}] {
    set name [string map {[ _ ] {}} [get_full_name $port]]
    insert_buffer -buffer_cell $port_buffer -net [get_nets -of_objects $port] \
        -buffer_name port_buffer_$name -net_name ${name}_buffered
}

# scan_en reaches every flop, so its tree is built here
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -case_ports

# setup repair on the placement estimate, so that the engines' few weak cells on long wires are sized now
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

detailed_placement -max_displacement $max_displacement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
save_stage 3_3_detail_place
source flow/report_spares.tcl
write_spare_tables $flow_dir/3_3_detail_place_spares.tsv $flow_dir/3_3_detail_place_revision_bits.tsv
write_verilog -remove_cells {TAPCELL*} $flow_dir/3_3_detail_place.v
