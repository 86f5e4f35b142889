source [file join [file dirname [file normalize [info script]]] .. flow util.tcl]
source [file join [file dirname [file normalize [info script]]] picture_util.tcl]
source $::env(ECO_PATCH)

# the viewer stays open after an error, so every error ends the run here
if {[catch {
  set block [picture_read_layout $results/6_final.def]

  # the patch's cells, highlighted, in a window around them
  set bounds {}
  foreach entry $eco_instances {
    set inst [$block findInst [lindex $entry 0]]
    if {$inst eq "NULL"} {
      error "no cell [lindex $entry 0] in $results/6_final.def"
    }
    select -type Inst -name [$inst getName] -highlight 0
    set bounds [picture_grow $bounds [$inst getBBox]]
  }
  # each group is named after the register that it feeds
  foreach register [lsort -unique [dict values $eco_anchors]] {
    set box [[$block findInst $register] getBBox]
    gui::add_label [um [$box xMax]] [um [$box yMax]] [regsub {\$.*} $register {}] center white 14
  }
  set area [picture_area $bounds]
  # cells only, so that the highlighted patch stands out
  set quiet [picture_cells_only]
  save_image -area $area -width $::env(PICTURE_WIDTH) {*}$quiet $::env(PICTURE_DIR)/eco.png
  puts "wrote $::env(PICTURE_DIR)/eco.png of [llength $eco_instances] cells in $area"
} message]} {
  puts stderr $message
  exit 1
}
exit
