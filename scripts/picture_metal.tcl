# Picture of a metal-only change: the spares that it takes and the nets that it routes,
# highlighted in a window around them, with the other wiring hidden.
source [file join [file dirname [file normalize [info script]]] .. flow util.tcl]
source [file join [file dirname [file normalize [info script]]] picture_util.tcl]

proc read_names {path column} {
  set names {}
  set stream [open $path]
  foreach line [split [read $stream] "\n"] {
    set fields [split $line "\t"]
    if {[llength $fields] > $column && [lindex $fields $column] ne ""} {
      lappend names [lindex $fields $column]
    }
  }
  close $stream
  return $names
}

# the viewer stays open after an error, so every error ends the run here
if {[catch {
  set block [picture_read_layout $results/6_final.def]

  set bounds {}
  set spares [read_names $::env(METAL_USED) 0]
  set cells {}
  set places {}
  foreach name $spares {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no cell $name in $results/6_final.def"
    }
    select -type Inst -name $name -highlight 0
    set bounds [picture_grow $bounds [$inst getBBox]]
    regexp {^spare_(c[0-9]+)_(.*)$} $name -> cluster cell
    dict lappend cells $cluster $cell
    dict set places $cluster [$inst getBBox]
  }
  # one label a cluster, naming the cells that the change takes there
  dict for {cluster taken} $cells {
    set box [dict get $places $cluster]
    gui::add_label [um [$box xMax]] [expr {[um [$box yMax]] + 1.5}] "$cluster: [join $taken {, }]" center white 12
  }
  # the nets that gain new wiring: new nets and those that a branch joins
  set nets {}
  foreach line [split [read [set stream [open $::env(METAL_CHANGES)]]] "\n"] {
    set fields [split $line "\t"]
    if {[lindex $fields 0] in {new join}} {
      lappend nets [lindex $fields 1]
    }
  }
  close $stream
  set nets [lsort -unique $nets]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "no net $name in $results/6_final.def"
    }
    select -type Net -name $name -highlight 1
  }
  set area [picture_area $bounds]
  set quiet [picture_cells_only]
  save_image -area $area -width $::env(PICTURE_WIDTH) {*}$quiet $::env(PICTURE_DIR)/metal1.png
  puts "wrote $::env(PICTURE_DIR)/metal1.png of [llength $spares] spares and [llength $nets] nets in $area"
} message]} {
  puts stderr $message
  exit 1
}
exit
