# global routing: capacity held back on the lower layers, where pin access crowds them
set layer_adjustments {M2 0.50 M3 0.35 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
set congestion_iterations 50

# Nets routed first by their slack took the short layers and ways that the others needed, and
# left twice the overflow. Slack is kept by repair on the global routes instead.
set critical_nets 0

# repair on global routes, at both corners
set grt_setup_margin 5
set grt_hold_margin 10
set grt_max_utilization 75
set max_displacement 40

# detailed routing
set droute_end_iter 64

# repair on extracted wires, each round routed again
set routed_rounds 3
set routed_setup_margin 5
set routed_hold_margin 5

# the last markers: cells this close to one get a free site on each side, move as little as
# that takes, and their nets are routed again
set eco_reach 1.0
set eco_displacement 5
