# Release 1.5: the ECO settings of release 1.4.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_recovery eco.tcl]
