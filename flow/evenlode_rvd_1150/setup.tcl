# The 1.15 GHz speed grade: the settings of release 1.0, and below them those that differ.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd setup.tcl]

# The part takes the place of release 1.1 on the chip, so its core is that of 1.1 (and 1.0),
# not one sized from its own netlist.
set core_size {335.016 209.520}

# pin shapes and order of release 1.1
set pins_from_def [file join [file dirname [file normalize [info script]]] .. .. build eco1 layout 6_final.def]
