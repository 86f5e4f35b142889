# Release 1.3: the tree and repair settings of release 1.0.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd clock.tcl]
