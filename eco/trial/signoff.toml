# the trial patch on release 1.2's routed layout, run in its copy of the project; it is no release
# and stays out of make signoff
include = ["signoff/itx.toml"]
name = "itx-eco-trial"

[frozen]
start = "build/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V5", "M6", "V6", "M7"]
reason = "metal-only change: spare cells and revision bit cells joined by new wires on M2 to M4, where the rerouted data and clock leaf nets had M5 wires before"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the nets that eco/trial/edits.tcl changes and that carry wires before or after
[[goal]]
figure = "nets_rerouted"
min = 18
max = 18

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
