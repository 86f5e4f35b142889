source [file join [file dirname [info script]] finish.tcl]

set ::clock_tree_built 1
open_corner_stage $results/4_cts.odb
set block [ord::get_db_block]

# layers: signals on M2 to M7, clock nets kept to M5 and M6 where they can
set_routing_layers -signal $signal_layers -clock $clock_layers
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets [$net getName]
  }
}
set_net_routing -layers $clock_net_layers [get_nets $clock_nets]
report_figure clock_nets [llength $clock_nets]

# capacity kept back for the detailed router
# Horizontal layers give global routing all their tracks, because the buses along the
# south side of the macro row need them where they cross the strap columns.
set route_adjustment {M2 0.15 M3 0.15 M4 0 M5 0.1 M6 0 M7 0.05}
set adjustment_step 0.05

# Global route. Where a layer overflows, its adjustment comes down a step and the route is
# made again. Once the crowded layers hold nothing back, all others come down a step, so
# that detours get room; an overflow with no capacity held back anywhere stops the stage.
for {set round 1} {1} {incr round} {
  foreach {layer adjustment} $route_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete -force $reports/5_groute_congestion.rpt
  tee -variable route_log {global_route -congestion_iterations 100 -congestion_report_file $reports/5_groute_congestion.rpt -verbose}
  set overflow 0
  set crowded {}
  foreach line [split $route_log "\n"] {
    if {[regexp {^(M\d+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)} $line -> layer excess] && $excess > 0} {
      incr overflow $excess
      lappend crowded $layer
    }
  }
  report_figure groute_overflow_round_$round $overflow
  if {$overflow == 0} {
    break
  }
  set eased {}
  foreach layer $crowded {
    if {[dict exists $route_adjustment $layer] && [dict get $route_adjustment $layer] > 0} {
      dict set route_adjustment $layer [format %.2f [expr {max(0.0, [dict get $route_adjustment $layer] - $adjustment_step)}]]
      lappend eased $layer
    }
  }
  if {![llength $eased]} {
    foreach {layer adjustment} $route_adjustment {
      if {$adjustment > 0} {
        dict set route_adjustment $layer [format %.2f [expr {max(0.0, $adjustment - $adjustment_step)}]]
        lappend eased $layer
      }
    }
  }
  if {![llength $eased]} {
    error "global route overflows by $overflow tracks on $crowded"
  }
}
report_figure groute_overflow $overflow
report_figure groute_adjustment [join $route_adjustment " "]

# repair on global routes
estimate_parasitics -global_routing
report_corner_timing 5_groute_before_repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
recover_thresholds 5_groute
repair_hold [stage_hold_margin 5_groute $hold_margin]
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
report_corner_paths 5_groute
report_corner_timing 5_groute
report_wire_length -summary -global_route
save_stage 5_groute

# detailed route
set_thread_count $threads
detailed_route -output_drc $reports/5_route_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
report_figure route_violations $violations
save_stage 5_route
if {$violations > 0} {
  error "$violations violations are left after detailed routing"
}

# ASAP7 has no antenna rules, so this must find nothing
set antennas [check_antennas -report_file $reports/5_route_antennas.rpt]
report_figure antenna_violations $antennas
if {$antennas > 0} {
  error "$antennas antenna violations"
}

# fill every gap in the rows; taps stay where they are
filler_placement -prefix FILLER_ [concat {*}[lmap flavor $vt_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose
report_stage_resources 6_1_fill
save_stage 6_1_fill

# timing on extracted wires, after the database is written; the ECO stage reads the SPEF
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $results/6_1_fill.spef
report_corner_paths 6_1_fill
report_corner_timing 6_1_fill
report_clock_skew -digits 1 > $reports/6_1_fill_skew.txt
write_figures 6_1_fill
