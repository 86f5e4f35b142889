# Release 1.4: the settings of the base with spare cells (release 1.3), with pin shapes and
# order from the signed-off release 1.3.1 database, whose place the part takes.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_spares setup.tcl]

set pins_from_def [file join [file dirname [file normalize [info script]]] .. .. build metal1 layout 6_final.def]
