source flow/corners.tcl
source flow/settings/route.tcl
load_stage_by_corner 5_1_global_route
set reports $flow_dir/reports
file mkdir $reports

# the guides are drawn again from the repaired placement, with the settings of global routing
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
global_route -congestion_iterations $congestion_iterations -critical_nets_percentage $critical_nets

detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $droute_end_iter \
    -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer -verbose 1
check_wiring
save_stage 5_2_detail_route
