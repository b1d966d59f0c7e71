source flow/corners.tcl
source flow/settings/route.tcl
load_stage_by_corner 5_2_detail_route

extract_parasitics -for_timing -ext_model_file $rc_rules
report_corners "detailed route"

repair_routed_timing -rounds $routed_rounds -setup_margin $routed_setup_margin \
    -hold_margin $routed_hold_margin -extract_args [list -ext_model_file $rc_rules] \
    -route_args [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer]

extract_parasitics -for_timing -ext_model_file $rc_rules
report_corners "after routed repair"
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1
report_checks -corner fast -path_delay min -fields {slew cap fanout} -digits 1
check_wiring
save_stage 5_3_route_repair
