kind = "block"
kit = "asap7"

# twice the planned 78,000 cells
cells = 156000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# the specification's SRAM figures at 1.05 GHz, scaled by 1.15 / 1.05 for the faster clock and rounded up
[power]
macro_mw = { fakeram7_256x256 = 6.6, fakeram_256x128 = 4.4, fakeram_256x64 = 1.65, fakeregfile_64x64 = 1.1 }

# functional clocks: the 1.15 GHz speed grade
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# The chip's budgets move with its clock: the specification's 380 ps and 475 ps are 40% and 50% of
# the 1.05 GHz period, so the speed grade keeps those shares (347.6 ps and 434.5 ps at 0.869 ns).

# coded stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# preview
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# register ring
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.5]

# sustained workload, every coefficient coded
[[goal]]
figure = "bench_preview_pixels_per_cycle"
min = 3.8

# all eighteen SRAMs at full size
[[goal]]
figure = "macro_area_um2"
min = 21471.0

# outline about 1.6 times as wide as tall
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.52
max = 1.68

# the area bound of releases 1.0 and 1.1; the outline itself must stay that of release 1.1
[[goal]]
figure = "die_area_um2"
max = 74000
