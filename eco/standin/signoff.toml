# the held-net method on release 1.1's routed layout (make eco ECO=standin ECO_BASE=its build/flow),
# with a change that keeps the function
include = ["signoff/itx.toml"]
name = "itx-eco-standin"

[frozen]
start = "build/base/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "metal-only change on M2 to M4 that trades the nets of two tie-low loads"

[[goal]]
figure = "nets_rerouted"
min = 2
max = 2
