# Release 1.3: the macro row, lanes and regions of release 1.0, with the pins of release 1.1.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_1150 floorplan.tcl]
