# Release 1.4: the tree and repair settings of release 1.3, and below them those that differ.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_spares clock.tcl]

# the delay cells, for hold repair alone: the slowest flavour, in place of strings of buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Threshold recovery after each setup repair before the routed stage, down to a floor for each
# stage: the sign-off floor of 15 ps at SS less the stage's offset from sign-off, taken per
# endpoint at the tail of the change between the stage's view and sign-off's on the 1.3.1
# database (below 50 ps: placement at most 4.9 ps pessimistic, global routes 2.8 ps optimistic).
# On the routed database each changed cell costs its nets' wires, so none is recovered there.
set recovery_floors {4_cts 10.2 5_groute 17.8}

# Hold margins by stage, from the tail of the change of hold slack per endpoint between each
# stage's view and sign-off's on the 1.3.1 database. The placement view scatters too widely to pad
# by (99th percentile 14 ps, largest 48), so the tree stage mends misses only. The repair on global
# routes and the routed stage bring their ends to 12 ps, the 7 ps that sign-off must keep and the
# largest change from the router's extraction to sign-off's (4.7 ps); with 8 ps on the routed
# stage, sign-off read 5.8 ps at a scan input and 6.3 ps at an SRAM input. No repair pads an end
# that meets its margin, which the repair on global routes otherwise did at about 17 cells for
# each end it mended.
set hold_margins {4_cts 0 5_groute 12 6_final 12}
set hold_missed_only 1

# The tree: leaves on BUFx6f in place of BUFx8 to BUFx16f, and each SRAM's clock pin on the tree
# two levels above its launching registers' leaf, so that the SRAM takes its inputs a stage earlier
# and its hold on them comes from the clock, not from delay cells.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_tree_options {-sink_clustering_buffer BUFx6f_ASAP7_75t_L}
set sram_clock_lead_levels 2
