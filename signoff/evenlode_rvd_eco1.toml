# Release 1.1: the functional ECO on the routed release 1.0 database
include = ["signoff/evenlode_rvd.limits.toml", "signoff/power_sources.toml", "signoff/function_1_1.toml"]
design = "build/eco1/src/design.json"
patience = 4

[vars]
layout = "build/eco1/layout"

[files]
synth = "build/eco1/synth/evenlode_rvd.v"
def = "$layout/6_final.def"
gds = "$layout/6_final.gds"

# the ECO starts from the routed 1.0 database and keeps its outline, pins, placement and tree
[frozen]
start = "build/layout/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
  # gates of the old next-state logic of the commit request and the echo, which the patch replaces
  "u_regs.u_shadow._0274_",
  "u_regs.u_shadow._0275_",
  "u_regs.u_shadow._0276_",
  "u_regs.u_shadow._0277_",
  "u_regs.u_active._2101_",
  "u_regs.u_active._2102_",
  # the two synchronizers that let each domain see the other's reset, and the flag that raises a
  # transfer after both resets, on the leaf nets of the request and echo flops
  "u_regs.u_shadow.u_core_reset_sync.*",
  "u_regs.u_active.u_ring_reset_sync.*",
  "u_regs.u_shadow.resend*",
]
reason = "the patch replaces the next-state gates of the request and the echo, adds one reset synchronizer in each domain and a flag that raises a transfer after both resets"

# The patch's own bounds. A functional ECO of two flops' next state, a flag and two synchronizers should
# add tens of cells and reroute only the nets around them; more would mean the cones were copied
# whole instead of cut at the logic that the routed database already has.
[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "cells_removed"
max = 10

[[goal]]
figure = "nets_rerouted"
max = 2000

# Release 1.0 (run R06) had 17.6 ps of setup at SS and 7.4 ps of hold at FF. The patch lies off
# the critical paths, so neither may lose more than 5 ps.
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.0126

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.0024

# The grid is untouched, so the drop stays at R06's 2.62%.
[[goal]]
figure = "ir_drop_pct"
max = 2.63
