# Release 1.4: the tree and repair settings of release 1.3, and below them those that differ.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_spares clock.tcl]
