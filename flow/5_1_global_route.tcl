source flow/corners.tcl
source flow/settings/route.tcl
load_stage_by_corner 4_1_cts
set reports $flow_dir/reports
file mkdir $reports

foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer

# the router writes a congestion report only when an edge overflows, so an empty one stands for none
proc congestion_report {file} {
    if {![file exists $file]} { close [open $file w] }
}
file delete -force $reports/5_1_congestion.rpt $reports/5_1_congestion_after_repair.rpt

global_route -congestion_iterations $congestion_iterations -critical_nets_percentage $critical_nets \
    -congestion_report_file $reports/5_1_congestion.rpt -verbose
congestion_report $reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_corners "global route"

repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin $grt_setup_margin -max_utilization $grt_max_utilization
repair_timing -hold -hold_margin $grt_hold_margin -max_utilization $grt_max_utilization
detailed_placement -max_displacement $max_displacement
check_placement -verbose

# the repaired nets are routed again
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_after_repair.rpt
congestion_report $reports/5_1_congestion_after_repair.rpt
estimate_parasitics -global_routing
report_corners "global route after repair"
report_checks -corner slow -path_delay max -fields {slew cap fanout} -digits 1
report_design_area
save_stage 5_1_global_route
