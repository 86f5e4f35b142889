# times in ps and capacitances in fF, as in the ASAP7 libraries

# core clock
set core_period 952
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# register ring clock
set ring_period 10000
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# The layout flow sets scan_en_free, so that the shift paths get hold repair. Sign-off
# holds scan_en.
if {![info exists ::scan_en_free] || !$::scan_en_free} {
    # functional mode holds the scan muxes and the test enables of the clock gates off
    set_case_analysis 0 [get_ports scan_en]
}

# The limits name no driver or load. A block input is taken to be driven by a x4 buffer of
# the chip level, and an output to drive one gate input and about 25 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
# the SRAM models have a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fake*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fake*]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# coded stream
set stream_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set_input_delay {*}$core -max 380 $stream_in
set_input_delay {*}$core -min 0 $stream_in
set_output_delay {*}$core -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

# preview
set preview_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tuser}]
set_output_delay {*}$core -max 475 $preview_out
set_output_delay {*}$core -min 0 $preview_out
set_input_delay {*}$core -max 475 [get_ports m_axis_tready]
set_input_delay {*}$core -min 0 [get_ports m_axis_tready]

# register ring
set ring_in [get_ports ring_in_*]
set ring_out [get_ports ring_out_*]
set_input_delay {*}$ring -max 4500 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set_output_delay {*}$ring -max 4500 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# Scan ports carry no data in this mode but stay timed, with 40% of their chain's period
# outside on each side. Chain 15 holds the ring_clk flops.
set ring_chains {15}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15} {
    if {$chain in $ring_chains} {
        set launch $ring
        set budget [expr {0.4 * $ring_period}]
    } else {
        set launch $core
        set budget [expr {0.4 * $core_period}]
    }
    set_input_delay {*}$launch -max $budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$launch -min 0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$launch -max $budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$launch -min 0 [get_ports "scan_out\[$chain\]"]
}

# scan_en, where the flow leaves it free, is timed like a scan input of the core chains
if {[info exists ::scan_en_free] && $::scan_en_free} {
    set_input_delay {*}$core -max [expr {0.4 * $core_period}] [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
    # scan_en switches only with the clocks at the 10 ns shift rate, so the flow bounds it
    # by that period and keeps its hold check; sign-off holds it by case analysis instead
    set_max_delay 10000 -from [get_ports scan_en]
}

# resets
# rst_n is asynchronous at the pin. Its assertion must reach the synchronizer's clear and,
# through it, the gates of s_axis_tready and m_axis_tvalid within one core period.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n]
# rst_n is released through the two-flop synchronizer, so the pin has no hold requirement
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous at the pin and must reach the ring synchronizer and the
# ring_out_valid gate within one ring period
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n]
# ring_rst_n is released through the ring synchronizer, so the pin has no hold requirement
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# Core to ring: the echo and reload requests pass two-flop synchronizers, and the status
# words are held while their request is synchronized. One core period bounds the wires and
# the skew between bits.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks ring_clk]
# the ring side samples these only through its synchronizers, so there is no hold requirement
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core: the commit request passes a two-flop synchronizer, and the shadow set is held
# while the core loads it under the synchronized request. One core period bounds the wires
# and the skew between bits.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [get_clocks clk]
# the core samples these only through its synchronizer or under the synchronized request
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
