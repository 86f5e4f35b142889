# Release 1.4: the ECO settings of release 1.3.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_spares eco.tcl]
