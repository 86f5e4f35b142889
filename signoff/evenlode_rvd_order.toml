# Release 1.5: the function of release 1.5 built anew from synthesis to GDS at the 1.05 GHz
# period with the flow settings of release 1.4.
include = ["signoff/evenlode_rvd.limits.toml", "signoff/power_sources.toml", "signoff/function_1_5.toml"]
patience = 4

[vars]
layout = "build/order/layout"

[files]
synth = "build/order/synth/evenlode_rvd.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# The part takes the place of release 1.4 on the chip. Its outline, pin shapes and pin order are
# those of the signed-off 1.4 DEF, which the floorplan restores from a file of their own. The
# frozen check needs a start database with cells, which this level does not build, so the own
# check make check-pins compares them with that file instead.

# The targets of release 1.4, against release 1.3.1 (run R17: 43.44 mW of standard-cell power,
# leakage 2.498 mW, 20,811.3 um2): 4% less standard-cell power, no more leakage, 1% less area,
# and the margins that a later metal change starts from (setup +15 ps at SS, hold +7 ps at FF),
# with no more drop.
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 41.70

[[goal]]
figure = "leakage_power_mw"
max = 2.498

[[goal]]
figure = "cell_area_um2"
max = 20603

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.015

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.007

[[goal]]
figure = "ir_drop_pct"
max = 2.6662
