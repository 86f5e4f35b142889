source [file join [file dirname [file normalize [info script]]] .. flow finish.tcl]
set_thread_count $::env(DRIFT_THREADS)

set database $::env(DRIFT_STAGE_DB)
set view $::env(DRIFT_VIEW)
set output_dir $::env(DRIFT_DIR)
if {$view ni {placement groute own signoff}} {
  error "unknown view $view"
}
if {![file exists $database]} {
  error "no $database"
}
file mkdir $output_dir
set views [open $output_dir/$view.view w]
set table [open $output_dir/$view.tsv w]

set ::clock_tree_built 1
open_corner_stage $database
set block [ord::get_db_block]

# worst path to each endpoint, in ps, for hold at the fast corner and setup at the slow one
proc record_view {source} {
  global view views table
  foreach {check corner side} {hold fast min setup slow max} {
    set ends {}
    foreach end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000000] {
      set pin [get_full_name [get_property $end endpoint]]
      set slack [get_property $end slack]
      if {![dict exists $ends $pin] || $slack < [dict get $ends $pin]} {
        dict set ends $pin $slack
      }
    }
    if {![dict size $ends]} {
      error "no $check endpoint in the view $view"
    }
    dict for {pin slack} $ends {
      puts $table [join [list $check $pin [format %.3f $slack]] \t]
    }
    set worst [worst_slack -$side -corner $corner]
    puts $views [join [list $view $check $corner [dict size $ends] [format %.4f $worst] $source] \t]
    report_figure drift_${view}_${check}_worst_${corner}_ps [format %.2f $worst]
  }
}

# Every driver with a load takes its parasitics from the file just read, in a session that
# had none before. Drivers of nothing (open outputs of spare cells) have no entry in any file.
proc check_annotation {} {
  global view
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "no driver counts in the annotation report of the view $view"
  }
  set loaded 0
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "no pin $name, named in the annotation report of the view $view"
    }
    set net [$pin net]
    if {$net ne "NULL" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      incr loaded
    }
  }
  report_figure drift_${view}_unannotated_drivers $unannotated
  report_figure drift_${view}_unannotated_loaded $loaded
  if {$loaded > 0 || $partial > 0} {
    error "$loaded drivers with loads and $partial in part lack parasitics in the view $view"
  }
}

switch $view {
  placement {
    estimate_parasitics -placement
    record_view "placement estimate"
  }
  groute {
    # The saved database keeps no route guides, and the router passes over every net that
    # has wires, so the wires are dropped here and the nets routed again with the routing
    # stage's layers and adjustments. The database is never written. Congestion is allowed,
    # and its overflow goes with the view.
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set clock_nets {}
    foreach net [$block getNets] {
      if {[$net getSigType] eq "CLOCK"} {
        lappend clock_nets [$net getName]
      }
    }
    set_net_routing -layers $clock_net_layers [get_nets $clock_nets]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    foreach {layer adjustment} $::env(DRIFT_ROUTE_ADJUSTMENT) {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    if {[catch {
      tee -variable route_log {global_route -congestion_iterations 100 -allow_congestion -verbose}
    } message]} {
      report_figure drift_groute_missing 1
      puts $views [join [list groute - - - - "global route failed: [lindex [split $message \n] 0]"] \t]
    } else {
      set overflow 0
      set layers 0
      foreach line [split $route_log "\n"] {
        if {[regexp {^(M\d+)\s+\d+\s+\d+\s+[\d.]+%\s+\d+ / +\d+ / +(\d+)} $line -> layer excess]} {
          incr overflow $excess
          incr layers
        }
      }
      if {!$layers} {
        error "no congestion table in the log of the global route"
      }
      report_figure drift_groute_overflow $overflow
      estimate_parasitics -global_routing
      record_view "global-route estimate, overflow $overflow"
    }
  }
  own {
    set spef [file rootname $database].spef
    if {![file exists $spef]} {
      error "no $spef"
    }
    foreach corner [dict keys $corners] {
      read_spef -corner $corner $spef
    }
    check_annotation
    record_view $spef
  }
  signoff {
    set spef_dir $::env(DRIFT_SIGNOFF_SPEF_DIR)
    dict for {corner process} $corners {
      if {![file exists $spef_dir/$process.spef]} {
        error "no $spef_dir/$process.spef"
      }
      read_spef -corner $corner $spef_dir/$process.spef
    }
    check_annotation
    record_view "$spef_dir/{[join [dict values $corners] ,]}.spef"
  }
}

close $table
close $views
report_stage_resources drift_$view
