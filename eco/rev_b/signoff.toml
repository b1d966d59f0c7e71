# revision 0x02: a metal-only change of release 1.2's routed layout, signed off in its copy of the
# project (build/eco/rev_b/project), where build/base holds release 1.2's layout from the same run
include = ["signoff/itx.toml"]
name = "itx-rev-b"

[frozen]
start = "build/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "metal-only change: six spares of group 023 and two revision bit pairs joined by wires on M1 to M4; six nets keep their wires and gain a branch, the rest of the changed nets are routed below M5"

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

# the nets of eco/rev_b/map.tcl that carry wires before or after (build/eco/rev_b/work/rerouted_nets.txt)
[[goal]]
figure = "nets_rerouted"
min = 16
max = 16

[[goal]]
figure = "setup_slack_ns"
min = 0.0

[[goal]]
figure = "hold_slack_ns"
min = 0.0
