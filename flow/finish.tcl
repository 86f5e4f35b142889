source [file join [file dirname [info script]] util.tcl]
source $flow_dir/$::env(DESIGN)/clock.tcl
set stage_began [clock milliseconds]

proc load_corner_libraries {} {
  global platform_dir vt_flavors macro_masters corners corner_library_parts
  define_corners {*}[dict keys $corners]
  read_lef $::env(TECH_LEF)
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  set lib_dir $platform_dir/lib/NLDM
  dict for {corner process} $corners {
    foreach vt [lmap flavor $vt_flavors {expr {$flavor eq "R" ? "RVT" : "${flavor}VT"}}] {
      dict for {part ending} $corner_library_parts {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${part}_${vt}_${process}_nldm_${ending}
      }
    }
    foreach master $macro_masters {
      read_liberty -corner $corner $lib_dir/$master.lib
    }
  }
}

proc open_corner_stage {path} {
  global dont_use_cells
  load_corner_libraries
  read_db $path
  set_timing_constraints
  set_layer_parasitics
  set_extraction_rules_file $::env(RCX_RULES)
  set_dont_use $dont_use_cells
}

# threshold recovery after a setup repair, down to the stage's own setup floor
proc recover_thresholds {stage} {
  global recovery_floors
  if {[dict exists $recovery_floors $stage]} {
    repair_timing -recover_power 100 -setup_margin [dict get $recovery_floors $stage]
  }
}

# hold repair, the only step that may use the hold cells
proc repair_hold {margin args} {
  global hold_cells
  if {[llength $hold_cells]} {
    unset_dont_use $hold_cells
  }
  repair_timing -hold -hold_margin $margin {*}$args
  if {[llength $hold_cells]} {
    set_dont_use $hold_cells
  }
}

# setup and hold at each corner, in ns
proc report_corner_timing {stage} {
  global corners
  foreach corner [dict keys $corners] {
    foreach {check side} {setup -max hold -min} {
      report_figure ${stage}_${check}_wns_${corner}_ns \
        [format %.3f [expr {min(0.0, [worst_slack $side -corner $corner]) / 1000.0}]]
      report_figure ${stage}_${check}_tns_${corner}_ns \
        [format %.3f [expr {[total_negative_slack $side -corner $corner] / 1000.0}]]
      report_figure ${stage}_${check}_worst_${corner}_ns \
        [format %.3f [expr {[worst_slack $side -corner $corner] / 1000.0}]]
    }
  }
}

proc report_corner_paths {stage} {
  global corners reports
  foreach corner [dict keys $corners] {
    report_checks -path_delay max -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 3 \
      > $reports/${stage}_setup_${corner}.txt
    report_checks -path_delay min -corner $corner -group_path_count 10 -fields {slew cap fanout} -digits 3 \
      > $reports/${stage}_hold_${corner}.txt
  }
}

proc report_stage_resources {stage} {
  global stage_began
  set peak 0
  set stream [open /proc/self/status]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^VmHWM:\s+(\d+)} $line -> kilobytes]} {
      set peak [expr {$kilobytes / 1024}]
    }
  }
  close $stream
  report_figure ${stage}_seconds [expr {([clock milliseconds] - $stage_began) / 1000}]
  report_figure ${stage}_peak_mb $peak
}

# figures reported after the stage's database was written
proc write_figures {stage} {
  global reports figures
  set stream [open $reports/$stage.figures w]
  puts -nonewline $stream $figures
  close $stream
}
