# Release 1.3: the tape-out base with spare cells. The function of release 1.1, built anew from
# synthesis to GDS at the 1.05 GHz period, with spare-cell clusters for later metal-only changes.
include = ["signoff/evenlode_rvd.limits.toml", "signoff/power_sources.toml", "signoff/function_1_1.toml"]
design = "build/eco1/src/design.json"
patience = 4

[vars]
layout = "build/spares/layout"

[files]
synth = "build/spares/synth/evenlode_rvd.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The base takes the place of release 1.1 on the chip: its outline, pin shapes and pin order are
# those of the routed 1.1 database. Placement, tree and the grid below M7 are its own.
[frozen]
start = "build/eco1/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
