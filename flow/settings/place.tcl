set place_density 0.62
set place_seed 1

# repair keeps a margin on slew and load for the clock tree and routing still to come
set slew_margin 20
set cap_margin 20
set port_buffer BUFx2_ASAP7_75t_R

set max_displacement 40
