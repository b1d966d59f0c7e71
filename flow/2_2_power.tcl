source flow/setup.tcl
source flow/settings/power.tcl
load_stage 2_1_floorplan

add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power $power_net -ground $ground_net

# core grid
define_pdn_grid -name core -voltage_domains Core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing \
    -pitch $mesh_pitch -offset $mesh_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers [list M2 $strap_layer] -cut_pitch $rail_cut_pitch \
    -max_columns $rail_via_columns
add_pdn_connect -grid core -layers [list $strap_layer M8] -cut_pitch $strap_cut_pitch
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $mesh_cut_pitch

# macro grids
define_pdn_grid -macro -name macros -cells $macro_cells -voltage_domains Core -grid_over_boundary
add_pdn_stripe -grid macros -layer $strap_layer -width $strap_width -spacing $strap_spacing \
    -pitch $macro_strap_pitch -offset $macro_strap_offset
add_pdn_connect -grid macros -layers [list M4 $strap_layer] -cut_pitch $rail_cut_pitch
add_pdn_connect -grid macros -layers [list $strap_layer M8] -cut_pitch $strap_cut_pitch

pdngen

foreach net [list $power_net $ground_net] {
    check_power_grid -net $net
}
save_stage 2_2_power
