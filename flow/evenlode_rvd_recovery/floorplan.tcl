# Release 1.4: the floorplan of release 1.3.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_spares floorplan.tcl]
