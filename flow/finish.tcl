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

# worst setup slack through any pin of an instance
proc instance_slack {name} {
  set slack 1e30
  foreach pin [get_pins -quiet $name/*] {
    set slack [expr {min($slack, [get_property $pin slack_max])}]
  }
  return $slack
}

# Threshold recovery after a setup repair, first to RVT from LVT and SLVT, then to LVT from SLVT.
# Cells on timed data paths change in bands of falling setup slack above the stage's floor; a
# cell whose slack then lies below the floor goes back, and a band that still lowers the worst
# slack is taken back whole, unless a level allows the stage a tolerance on that worst slack.
proc recover_thresholds {stage} {
  global recovery_floors recovery_bands recovery_tolerances
  if {![dict exists $recovery_floors $stage]} {
    return
  }
  set floor [dict get $recovery_floors $stage]
  set tolerance 0.0
  if {[info exists recovery_tolerances] && [dict exists $recovery_tolerances $stage]} {
    set tolerance [dict get $recovery_tolerances $stage]
  }
  set db [ord::get_db]
  foreach {target faster} {R {L SL} L {SL}} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.+)_(L|SL)$} $master -> base flavor] || $flavor ni $faster || [string match ICG* $master]
        || [$inst isDoNotTouch] || [$db findMaster ${base}_$target] eq "NULL"} {
        continue
      }
      set slack 1e30
      set clocked 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$net getSigType] eq "CLOCK" && [$iterm getIoType] eq "OUTPUT"} {
          set clocked 1
        }
        set slack [expr {min($slack, [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max])}]
      }
      if {!$clocked && $slack < 1e6} {
        lappend candidates [list [$inst getName] $master ${base}_$target $slack]
      }
    }
    set candidates [lsort -real -decreasing -index 3 $candidates]
    set next 0
    set recovered 0
    foreach band $recovery_bands {
      set worst_before [worst_slack -max]
      set batch {}
      while {$next < [llength $candidates] && [lindex $candidates $next 3] >= $floor + $band} {
        lassign [lindex $candidates $next] name master twin
        replace_cell $name $twin
        lappend batch [lindex $candidates $next]
        incr next
      }
      for {set round 0} {$round < 4} {incr round} {
        set kept {}
        set restored 0
        foreach candidate $batch {
          lassign $candidate name master
          if {[instance_slack $name] < $floor} {
            replace_cell $name $master
            incr restored
          } else {
            lappend kept $candidate
          }
        }
        set batch $kept
        if {!$restored} {
          break
        }
      }
      if {[worst_slack -max] < min($worst_before - $tolerance, $floor)} {
        foreach candidate $batch {
          lassign $candidate name master
          replace_cell $name $master
        }
        break
      }
      incr recovered [llength $batch]
    }
    report_figure ${stage}_recovery_candidates_$target [llength $candidates]
    report_figure ${stage}_recovered_cells_$target $recovered
  }
}

# hold margin of a stage, where a level gives one, else that of every stage
proc stage_hold_margin {stage default} {
  global hold_margins
  return [expr {[dict exists $hold_margins $stage] ? [dict get $hold_margins $stage] : $default}]
}

# Hold repair, the only step that may use the hold cells. With hold_missed_only set, it mends
# the ends under the margin and pads no other.
proc repair_hold {margin args} {
  global hold_cells hold_missed_only flow_dir
  if {$hold_missed_only} {
    source [file join $flow_dir .. tools hold_repair.tcl]
    lappend args {*}$hold_missed_only_options
  }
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
