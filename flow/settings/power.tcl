set power_net VDD
set ground_net VSS

# rails follow the rows on M1 and M2
set rail_width 0.018

# sparse vertical straps on M7 join the rails to the mesh
set strap_layer M7
set strap_width 0.544
set strap_spacing 1.088
set strap_pitch 10.8
set strap_offset 2.16

# the mesh on M8 and M9, with the block's supply pins on M9
set mesh_width 1.6
set mesh_spacing 1.6
set mesh_pitch 10.8
set mesh_offset 3.24

# macro supply pins are horizontal M4 stripes, so each macro gets M7 straps of its own
set macro_strap_pitch 4.32
set macro_strap_offset 0.54

# The stacks from the M2 rails to the M7 straps took the strap's width, seven cuts, at every
# row, and their M3 to M5 bars left the columns under the straps short of tracks in global
# routing. Two cuts a row carry the rail current as well.
set rail_via_columns 2

# cut pitches that keep the via arrays clear of the deck's cut spacing
set rail_cut_pitch 0.08
set strap_cut_pitch 0.078
set mesh_cut_pitch 0.114
