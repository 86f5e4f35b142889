# Release 1.4: the tree and repair settings of release 1.3, and below them those that differ.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_spares clock.tcl]

# the delay cells, for hold repair alone: the slowest flavour, in place of strings of buffers
set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
