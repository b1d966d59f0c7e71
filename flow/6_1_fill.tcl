source flow/corners.tcl
source flow/settings/final.tcl
load_stage_by_corner 5_4_route_eco

filler_placement $filler_cells
global_connect
check_placement -verbose
detailed_route -check_only -bottom_routing_layer M1 -top_routing_layer $max_signal_layer
save_stage 6_1_fill
