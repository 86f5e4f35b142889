# Release 1.3.1: the metal-only change on the routed release 1.3 database. DROPPED and EMPTY
# saturate and ID reads 0x52564402; spare cells take the new logic, and only M1 to M4 and V1 to
# V3 change.
include = ["signoff/evenlode_rvd.limits.toml", "signoff/power_sources.toml", "signoff/function_1_3_1.toml"]
patience = 4

[vars]
layout = "build/metal1/layout"

[files]
synth = "build/metal1/synth/evenlode_rvd.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The same cells in the same places as the signed-off 1.3 database, fill too, with its ports,
# pins, outline and tree; no shape on M5 to M7 or on V4 to V6 changes, so the change costs the
# masks of M1 to M4 and V1 to V3 at most.
[frozen]
start = "build/spares/layout/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "V4", "V5", "V6"]

# The change's own bounds: a few cut pins and new branches, and no loss against release 1.3
# (run R13: setup +17.974 ps at SS, hold +7.691 ps at FF, drop 2.6661%) beyond 5 ps of setup at SS
# or hold at FF, nor any more drop.
[[goal]]
figure = "nets_rerouted"
max = 100

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.012974

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.002691

[[goal]]
figure = "ir_drop_pct"
max = 2.6662
