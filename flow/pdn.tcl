source [file join [file dirname [info script]] util.tcl]

open_stage 2_2_scan_swap
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]

# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# offset from the core edge that puts the first strap's centre on a track, at or after the given offset
proc track_offset {layer_name width offset} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set core [$block getCoreArea]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set edge [$core yMin]
  } else {
    set tracks [$grid getGridX]
    set edge [$core xMin]
  }
  foreach track $tracks {
    if {$track >= $edge + [dbu [expr {$offset + $width / 2.0}]]} {
      return [um [expr {$track - $edge - [dbu [expr {$width / 2.0}]]}]]
    }
  }
  error "no $layer_name track in the core"
}

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
foreach {layer_name strap} [list M5 $m5_strap M6 $m6_strap] {
  set width [dict get $strap width]
  add_pdn_stripe -grid core -layer $layer_name -width $width -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [track_offset $layer_name $width [dict get $strap offset]]
}

# one M7 strap of each net through every feed column, the nets half a pitch apart, all on tracks
lassign $feed_offset feed_x feed_y
set m7_pitch [um [[$tech findLayer M7] getPitch]]
set net_step [expr {floor($feed_pitch / 2.0 / $m7_pitch) * $m7_pitch}]
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $feed_pitch \
  -spacing [expr {$net_step - $m7_strap_width}] \
  -offset [track_offset M7 $m7_strap_width [expr {$feed_x - $m7_strap_width / 2.0}]] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

# every SRAM reaches the M5 straps from its M4 supply pins
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# every SRAM supply pin reached from M5
set unreached {}
foreach inst [instances_of $macro_masters] {
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia] || [$shape xMin] < [$box xMin] || [$shape xMax] > [$box xMax]
            || [$shape yMin] < [$box yMin] || [$shape yMax] > [$box yMax]} {
          continue
        }
        set via [$shape getBlockVia]
        if {$via eq "NULL"} {
          set via [$shape getTechVia]
        }
        if {[[$via getBottomLayer] getName] eq "M4"} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      lappend unreached "[$inst getName] $net_name"
    }
  }
}
if {[llength $unreached]} {
  error "SRAM supplies off the grid: $unreached"
}
report_figure sram_supplies_on_grid [expr {2 * [llength [instances_of $macro_masters]]}]

# strap share of the M6 and M7 tracks
proc strap_share {layer_name} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set core [$block getCoreArea]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
  set low [expr {$horizontal ? [$core yMin] : [$core xMin]}]
  set high [expr {$horizontal ? [$core yMax] : [$core xMax]}]
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
  set spans {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend spans [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}]]
        } else {
          lappend spans [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}]]
        }
      }
    }
  }
  set spans [lsort -integer -index 0 -unique $spans]
  set total 0
  set blocked 0
  set index 0
  foreach track $tracks {
    if {$track < $low || $track > $high} {
      continue
    }
    incr total
    while {$index < [llength $spans] && [lindex $spans $index 1] <= $track} {
      incr index
    }
    for {set next $index} {$next < [llength $spans] && [lindex $spans $next 0] < $track} {incr next} {
      if {[lindex $spans $next 1] > $track} {
        incr blocked
        break
      }
    }
  }
  return [expr {double($blocked) / $total}]
}

foreach layer_name {M6 M7} {
  set share [strap_share $layer_name]
  report_figure strap_share_${layer_name}_pct [format %.1f [expr {100.0 * $share}]]
  if {$share > $strap_share_limit} {
    error "straps take [format %.1f [expr {100.0 * $share}]]% of the $layer_name tracks"
  }
}

# feed points on the M7 straps, none in the keep-out
lassign $keepout_size keepout_width keepout_height
set keepout_lx [expr {$core_ux - $keepout_width}]
set keepout_uy [expr {$core_ly + $keepout_height}]
set m7 [$tech findLayer M7]
set stream [open $results/feed_points.tsv w]
puts $stream "net\tlayer\tx_um\ty_um"
set feeds 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $m7} {
        continue
      }
      set x [um [$box xCenter]]
      for {set y [expr {$core_ly + $feed_y}]} {$y < $core_uy} {set y [expr {$y + $feed_pitch}]} {
        if {$y < [um [$box yMin]] || $y > [um [$box yMax]]} {
          continue
        }
        if {$x > $keepout_lx && $y < $keepout_uy} {
          continue
        }
        puts $stream [format "%s\tM7\t%.3f\t%.3f" $net_name $x $y]
        incr feeds
      }
    }
  }
}
close $stream
report_figure feed_points $feeds

save_stage 2_floorplan
