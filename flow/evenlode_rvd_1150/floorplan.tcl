# The 1.15 GHz speed grade: the macro row, lanes and regions of release 1.0.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd floorplan.tcl]
