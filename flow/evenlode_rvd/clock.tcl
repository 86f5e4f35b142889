# corners: slow SS with max RC, fast FF with min RC
# The SRAM views are typical only, so both corners read the same macro Liberty.
set corners {slow SS fast FF}
set corner_library_parts {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}

# tree cells and wires
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layers {M5 M6}
set clock_net_layers M5-M6

# limits in ps
# The slew aim is below the 60 ps that sign-off allows at typical, because the tree is
# built and judged at the slow corner.
set clock_max_slew 50
set clock_max_skew 30
set port_register_window 30

# SRAM clock pins are joined to the tree after it is built, beside their launching flops
set sram_clock_pins {clk wclk rclk}
set sram_clock_lead_levels 1

# ports whose registers must sit near the mean clock arrival; resets only have delay limits
set reset_ports {rst_n ring_rst_n}

# repair margins in ps
set setup_margin 5
set hold_margin 8

# further tree options, clock gates moved to their registers before the tree, setup floors of
# threshold recovery by stage (none: no recovery) with its bands of slack above them, cells
# barred elsewhere that hold repair may use, hold margins by stage (none: those above), and hold
# repair of the ends under the margin alone
set clock_tree_options {}
set clock_gates_at_sinks 0
set recovery_floors {}
set recovery_bands {80 40 25 15 8}
set hold_cells {}
set hold_margins {}
set hold_missed_only 0
