source [file join [file dirname [file normalize [info script]]] .. flow util.tcl]
source [file join [file dirname [file normalize [info script]]] picture_util.tcl]

picture_read_layout $results/3_groute.def

# layout, fine enough that the cells show
set quiet [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
save_image -resolution 0.125 {*}$quiet $results/layout.png

# congestion from a global route of the open router, with the flow's layers and adjustments
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -skip_large_fanout_nets $skip_fanout

# the heat map fills on its first drawing
set heat [concat $quiet [list -display_option {{Heat Maps/Routing Congestion} true}]]
save_image -width 1600 {*}$heat $results/congestion.png
gui::dump_heatmap Routing $reports/congestion_map.csv
save_image -width 1600 {*}$heat $results/congestion.png

# usage at the channel mouths
set mouths [channel_mouths $mouth_depth]
set stream [open $reports/congestion_map.csv]
gets $stream
set peak [dict create]
set sum [dict create]
set count [dict create]
while {[gets $stream line] >= 0} {
  lassign [split $line ,] lx ly ux uy value
  foreach mouth $mouths {
    lassign $mouth name mouth_lx mouth_ly mouth_ux mouth_uy
    if {$lx < $mouth_ux && $ux > $mouth_lx && $ly < $mouth_uy && $uy > $mouth_ly} {
      dict set peak $name [expr {max([expr {[dict exists $peak $name] ? [dict get $peak $name] : 0.0}], $value)}]
      dict incr count $name
      dict set sum $name [expr {([dict exists $sum $name] ? [dict get $sum $name] : 0.0) + $value}]
    }
  }
}
close $stream
foreach mouth $mouths {
  set name [lindex $mouth 0]
  puts [format "mouth %s %.1f to %.1f um: mean usage %.1f%%, peak %.1f%%" $name [lindex $mouth 1] [lindex $mouth 3] \
    [expr {[dict get $sum $name] / [dict get $count $name]}] [dict get $peak $name]]
}
