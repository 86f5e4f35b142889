# Release 1.5: the settings of release 1.4, with the pin shapes of its DEF from a file of their own.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_recovery setup.tcl]

set pins_from_def [file join [file dirname [file normalize [info script]]] pins.def]
