# Release 1.4: the tree and repair settings of release 1.3, and below them those that differ.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_spares clock.tcl]

# the delay cells, for hold repair alone: the slowest flavour, in place of strings of buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Threshold recovery after each setup repair, down to a floor for each stage: the sign-off floor of
# 15 ps at SS less the stage's offset from sign-off, taken per endpoint at the tail of the change
# between the stage's view and sign-off's on the 1.3.1 database (below 50 ps: placement at most
# 4.9 ps pessimistic, global routes 2.8 ps optimistic, extraction 2.9 ps pessimistic).
set recovery_floors {4_cts 10.2 5_groute 17.8 6_final 12.1}
