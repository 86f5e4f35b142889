# The 1.15 GHz speed grade: the ECO settings of release 1.0, and below them those that differ.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd eco.tcl]
