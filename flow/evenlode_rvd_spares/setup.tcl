# Release 1.3, the tape-out base with spare cells: the settings that put the speed grade in the
# place of release 1.1 (those of 1.0, the 1.1 core and pins), and the spare grid.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_1150 setup.tcl]

# Spare clusters: grid pitch, and the distance from a flop to a cluster that placement aims at,
# below the 15 um that the final layout must meet. A 20 um grid leaves 14.1 um at the middle of
# each square, which detailed placement can push past 15; 18 um leaves 12.7.
set spare_pitch 18.0
set spare_reach_aim 13.0

# release 1.3 takes a flop over a macro to the macro's nearest edge, in or out of the core
set spare_edges_in_core 0
