kind = "block"
kit = "asap7"

# twice the planned 78,000 cells
cells = 156000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_256x256 = 6.0, fakeram_256x128 = 4.0, fakeram_256x64 = 1.5, fakeregfile_64x64 = 1.0 }

# functional clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.952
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

# coded stream
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# preview
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.475]
output_ns = [0.0, 0.475]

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

# outline that 58% starting utilization gives the five-lane netlist, about 339.3 x 213.8 um
# (72,540 um2), with 2% for the last changes before RTL freeze
[[goal]]
figure = "die_area_um2"
max = 74000
