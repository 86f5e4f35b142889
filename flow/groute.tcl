source [file join [file dirname [info script]] util.tcl]

open_stage 3_place

# global route; the ideal clock nets and the scan tie wait for the tree and the chains
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -skip_large_fanout_nets $skip_fanout -allow_congestion -verbose \
  -congestion_report_file $reports/3_groute_congestion.rpt
write_guides $results/3_groute.guide

# overflow over the adjusted capacity, in all and at the macro channels
set mouths [channel_mouths $mouth_depth]
set overflow 0
set mouth_overflow [dict create]
foreach mouth $mouths {
  dict set mouth_overflow [lindex $mouth 0] 0
}
set stream [open $reports/3_groute_congestion.rpt]
foreach line [split [read $stream] "\n"] {
  if {[regexp {congestion:(\d+)} $line -> excess]} {
    incr overflow $excess
  } elseif {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> lx ly ux uy]} {
    foreach mouth $mouths {
      lassign $mouth name mouth_lx mouth_ly mouth_ux mouth_uy
      if {$lx < $mouth_ux && $ux > $mouth_lx && $ly < $mouth_uy && $uy > $mouth_ly} {
        dict incr mouth_overflow $name $excess
      }
    }
  }
}
close $stream
report_figure groute_overflow_tracks $overflow
dict for {name excess} $mouth_overflow {
  report_figure groute_overflow_${name} $excess
}

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 20 -digits 3 > $reports/3_groute_setup.txt
report_wire_length -summary -global_route
report_figure groute_worst_slack_ns [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]]
report_figure groute_tns_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]]

save_stage 3_groute
