# the held-net method on release 1.1's layout, with a change that keeps the function
include = ["signoff/itx.toml"]
name = "itx-eco-standin"

[frozen]
start = "/var/cache/rel_1_1_build/flow/6_final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a metal-only change below M5 on release 1.1's routed layout"
