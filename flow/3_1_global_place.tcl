source flow/setup.tcl
source flow/settings/place.tcl
load_stage 2_3_scan_swap

global_placement -timing_driven -density $place_density -random_seed $place_seed

# spares and revision bit pairs go onto free rows now, before legalization
source flow/place_spares.tcl
place_spares

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_stage 3_1_global_place
