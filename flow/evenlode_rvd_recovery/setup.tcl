# Release 1.4: the settings of the base with spare cells (release 1.3), with pin shapes and
# order from the signed-off release 1.3.1 database, whose place the part takes.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd_spares setup.tcl]

set pins_from_def [file join [file dirname [file normalize [info script]]] .. .. build metal1 layout 6_final.def]

# A flop over a macro is taken to the nearest macro edge with rows beyond it: one over the macro
# row's top edge, which is the core's, would otherwise ask for a spare cluster outside the core.
set spare_edges_in_core 1
