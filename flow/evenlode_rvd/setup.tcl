# libraries
set design evenlode_rvd
set threads 8
set platform_dir $::env(PLATFORM_DIR)
set lib_corner SS
set vt_flavors {R L SL}
set macro_masters {fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeregfile_64x64}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7*}
set tie_low_cell TIELOx1_ASAP7_75t_R
set inverter_cell INVx1_ASAP7_75t_R

# floorplan
set site asap7sc7p5t
set core_utilization 0.58
set core_aspect 1.6
set die_aspect_range {1.52 1.68}
set core_margin 2.16
set keepout_size {30.0 30.0}
set routing_layers {M1 M2 M3 M4 M5 M6 M7}
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5
set macro_halo 1.0
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# macro row and lanes
set ring_corner_width 40.0
set row_east_gap 12.0
set channel_width 12.0
set demosaic_width 64.0
set mouth_depth 8.0
set mouth_blockages {channel0 channel1 channel2 channel3}
set mouth_blockage_span {-8.0 0.0}
set ring_node_pattern {^u_regs\.u_node\.}
set region_type SUGGESTED
set region_rounds 3
set region_fanout 16

# power grid
set rail_width 0.018
set rail_pitch 0.54
set m5_strap {width 0.216 spacing 0.072 pitch 5.376 offset 0.3}
set m6_strap {width 0.544 spacing 0.096 pitch 5.376 offset 0.5}
set m7_strap_width 0.544
set feed_pitch 40.0
set feed_offset {20.0 20.0}
set strap_share_limit 0.30
set v6_cut_pitch {0.34 0.08}

# placement
set place_density 0.64

# global route
set layer_adjustment {M2 0.5 M3 0.3 M4 0.3 M5 0.25 M6 0.25 M7 0.2}
set skip_fanout 1000
