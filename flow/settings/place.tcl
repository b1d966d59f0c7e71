# At 0.62 the multiplier trees packed into bins that global routing overflowed on M2 and M3,
# about three times as often as at 0.55
set place_density 0.55
set place_seed 1

# repair keeps a margin on slew and load for the clock tree and routing still to come
set slew_margin 20
set cap_margin 20
set port_buffer BUFx2_ASAP7_75t_R

# setup repair aims past zero by the share of the scan and tree effects still to come
set setup_margin 10
set max_utilization 70

set max_displacement 40
