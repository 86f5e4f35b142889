source [file join [file dirname [info script]] util.tcl]

# Spare cells, added after global placement and the scan stitch, before detailed placement and
# the clock tree. Clusters stand on a regular grid over the open standard-cell area, in a column
# down each gap of the macro row, and beside any flop that both leave out of reach.
open_stage 3_2_scan_stitch
set block [ord::get_db_block]
set db [ord::get_db]

# cells of a cluster in two rows, and the tie that holds each input
set cluster_rows {
  {dff0 DFFHQNx1 inv0 INVx2 nand0 NAND2x1 nor0 NOR2x1 aoi22 AOI22x1 xor XOR2x1 tielo TIELOx1}
  {dff1 DFFHQNx1 inv1 INVx2 nand1 NAND2x1 nor1 NOR2x1 oai22 OAI22x1 buf BUFx2 tiehi TIEHIx1}
}
set tied_high {nand0 nand1 oai22}

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set site_width [um [[[lindex [$block getRows] 0] getSite] getWidth]]

# rows as segments per row bottom
set row_segments {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [um [$box xMin]] [um [$box xMax]]]
}

# macros grown by their halo, hard placement blockages and soft ones alike
set blocked {}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    lappend blocked [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
      [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blocked [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc cluster_width {} {
  global cluster_rows db
  set widest 0.0
  foreach row $cluster_rows {
    set width 0.0
    foreach {role cell} $row {
      set width [expr {$width + [um [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]]}]
    }
    set widest [expr {max($widest, $width)}]
  }
  return $widest
}
set footprint_width [cluster_width]

# lower-left corner of a cluster centred near (x, y) on the row grid, or {} where its two rows
# are not free
proc cluster_origin {x y} {
  global row_segments blocked footprint_width row_height site_width core_ly
  set lx [expr {floor(($x - $footprint_width / 2.0) / $site_width + 0.5) * $site_width}]
  set ux [expr {$lx + $footprint_width}]
  set row [expr {int(floor(($y - $core_ly) / $row_height))}]
  set ly [expr {$core_ly + $row * $row_height}]
  foreach bottom [list $ly [expr {$ly + $row_height}]] {
    set covered 0
    if {![dict exists $row_segments [dbu $bottom]]} {
      return {}
    }
    foreach segment [dict get $row_segments [dbu $bottom]] {
      lassign $segment sx sux
      if {$sx <= $lx + 1e-6 && $sux >= $ux - 1e-6} {
        set covered 1
      }
    }
    if {!$covered} {
      return {}
    }
  }
  set uy [expr {$ly + 2 * $row_height}]
  foreach box $blocked {
    lassign $box bx by bux buy
    if {$lx < $bux && $ux > $bx && $ly < $buy && $uy > $by} {
      return {}
    }
  }
  return [list $lx $ly]
}

# nearest free place within a radius, searched on the row and site grid; with spaced set, only
# places clear of the clusters already laid out
proc nearest_origin {x y radius {spaced 0}} {
  global row_height
  set best {}
  set best_distance 1e9
  for {set dy [expr {-$radius}]} {$dy <= $radius} {set dy [expr {$dy + $row_height}]} {
    for {set dx [expr {-$radius}]} {$dx <= $radius} {set dx [expr {$dx + 0.216}]} {
      set distance [expr {hypot($dx, $dy)}]
      if {$distance >= $best_distance || $distance > $radius} {
        continue
      }
      set origin [cluster_origin [expr {$x + $dx}] [expr {$y + $dy}]]
      if {$origin ne {} && (!$spaced || [clear_of_clusters $origin])} {
        set best $origin
        set best_distance $distance
      }
    }
  }
  return $best
}

proc origin_centre {origin} {
  global footprint_width row_height
  lassign $origin lx ly
  return [list [expr {$lx + $footprint_width / 2.0}] [expr {$ly + $row_height}]]
}

set clusters {}
proc clear_of_clusters {origin} {
  global clusters
  lassign [origin_centre $origin] nx ny
  foreach cluster $clusters {
    lassign [origin_centre [lindex $cluster 1]] x y
    if {hypot($x - $nx, $y - $ny) < 5.0} {
      return 0
    }
  }
  return 1
}

proc add_cluster {kind origin} {
  global clusters
  if {![clear_of_clusters $origin]} {
    return 0
  }
  lappend clusters [list $kind $origin]
  return 1
}

# the regular grid, each point a half pitch inside the core
set grid_points 0
for {set y [expr {$core_ly + $spare_pitch / 2.0}]} {$y < $core_uy} {set y [expr {$y + $spare_pitch}]} {
  for {set x [expr {$core_lx + $spare_pitch / 2.0}]} {$x < $core_ux} {set x [expr {$x + $spare_pitch}]} {
    incr grid_points
    set origin [cluster_origin $x $y]
    if {$origin ne {}} {
      add_cluster grid $origin
    }
  }
}
report_figure spare_grid_points $grid_points

# a column down each gap of the macro row and the strip east of it
set row_top [tcl::mathfunc::max {*}[lmap box $macros {lindex $box 3}]]
set row_macros [lsort -real -index 0 [lsearch -all -inline -exact -index 3 $macros $row_top]]
set row_bottom [tcl::mathfunc::min {*}[lmap box $row_macros {lindex $box 1}]]
set gaps {}
foreach left [lrange $row_macros 0 end-1] right [lrange $row_macros 1 end] {
  lappend gaps [list [lindex $left 2] [lindex $right 0]]
}
lappend gaps [list [lindex $row_macros end 2] $core_ux]
set columns 0
foreach gap $gaps {
  lassign $gap gap_lx gap_ux
  if {$gap_ux - $gap_lx < $footprint_width + 2 * $macro_halo} {
    continue
  }
  set x [expr {($gap_lx + $gap_ux) / 2.0}]
  incr columns
  for {set y [expr {$row_bottom + $spare_pitch / 2.0}]} {$y < $row_top} {set y [expr {$y + $spare_pitch}]} {
    set origin [nearest_origin $x $y 2.0]
    if {$origin ne {}} {
      add_cluster channel $origin
    }
  }
}
report_figure spare_channel_columns $columns

# Global placement may leave a cell over a macro, which legalization then moves to the macro's
# nearest edge: such a flop is taken at that edge, or with spare_edges_in_core set, at the nearest
# edge with rows beyond it.
proc outside_macros {x y} {
  global macros macro_halo core_lx core_ly core_ux core_uy spare_edges_in_core
  foreach box $macros {
    lassign $box bx by bux buy
    if {$x > $bx - $macro_halo && $x < $bux + $macro_halo && $y > $by - $macro_halo && $y < $buy + $macro_halo} {
      set edges {}
      foreach edge [list [list [expr {$x - $bx}] [expr {$bx - $macro_halo - 0.5}] $y] \
        [list [expr {$bux - $x}] [expr {$bux + $macro_halo + 0.5}] $y] \
        [list [expr {$y - $by}] $x [expr {$by - $macro_halo - 0.5}]] \
        [list [expr {$buy - $y}] $x [expr {$buy + $macro_halo + 0.5}]]] {
        lassign $edge distance edge_x edge_y
        if {!$spare_edges_in_core || ($edge_x > $core_lx && $edge_x < $core_ux && $edge_y > $core_ly && $edge_y < $core_uy)} {
          lappend edges $edge
        }
      }
      lassign [lindex [lsort -real -index 0 $edges] 0] distance x y
    }
  }
  return [list $x $y]
}

# flops of the function, at their global places
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match ICG* [$master getName]] || [$inst findITerm CLK] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [outside_macros [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# distance from each flop to its nearest cluster, brought up to date as clusters are added
proc distance_to {centre flop} {
  return [expr {hypot([lindex $flop 0] - [lindex $centre 0], [lindex $flop 1] - [lindex $centre 1])}]
}
set reach [lmap flop $flops {expr {1e9}}]
proc update_reach {cluster} {
  global reach flops
  set centre [origin_centre [lindex $cluster 1]]
  set reach [lmap flop $flops distance $reach {expr {min($distance, [distance_to $centre $flop])}}]
}
foreach cluster $clusters {
  update_reach $cluster
}

# one more cluster beside the farthest flop while any lies beyond the aim, which leaves room
# for detailed placement below the reach limit
set reach_added 0
while 1 {
  set worst_distance [tcl::mathfunc::max {*}$reach]
  if {$worst_distance <= $spare_reach_aim} {
    break
  }
  lassign [lindex $flops [lsearch -exact -real $reach $worst_distance]] x y
  set origin [nearest_origin $x $y [expr {$spare_reach_aim - 1.0}] 1]
  if {$origin eq {} || ![add_cluster reach $origin]} {
    error [format "no place for a spare cluster within %.1f um of the flop at (%.2f, %.2f)" \
      [expr {$spare_reach_aim - 1.0}] $x $y]
  }
  update_reach [lindex $clusters end]
  incr reach_added
}
report_figure spare_reach_clusters $reach_added
report_figure spare_worst_reach_global_um [format %.2f $worst_distance]

# the cells, kept from every removal; the flops stay free, which the tree builder needs
set map [list "cluster\tkind\tx_um\ty_um\tcells"]
set spare_cells 0
set spare_area 0.0
set index 0
foreach cluster $clusters {
  lassign $cluster kind origin
  lassign $origin lx ly
  set prefix [format spare_c%03d $index]
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  set names {}
  set inputs {}
  set row_y $ly
  foreach row $cluster_rows {
    set x $lx
    foreach {role cell} $row {
      set master [$db findMaster ${cell}_ASAP7_75t_R]
      set inst [odb::dbInst_create $block $master ${prefix}_$role]
      $inst setLocation [dbu $x] [dbu $row_y]
      $inst setPlacementStatus PLACED
      set x [expr {$x + [um [$master getWidth]]}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
          $iterm connect [expr {$role in $tied_high ? $high : $low}]
        } elseif {$role eq "tielo"} {
          $iterm connect $low
        } elseif {$role eq "tiehi"} {
          $iterm connect $high
        }
      }
      if {![string match DFF* $cell]} {
        $inst setDoNotTouch 1
      }
      lappend names ${prefix}_$role
      incr spare_cells
      set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set row_y [expr {$row_y + $row_height}]
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
  lassign [origin_centre $origin] cx cy
  lappend map [format "%s\t%s\t%.3f\t%.3f\t%s" $prefix $kind $cx $cy [join $names ,]]
  incr index
}
global_connect

set stream [open $results/spare_map.tsv w]
puts $stream [join $map \n]
close $stream

foreach kind {grid channel reach} {
  report_figure spare_clusters_$kind [llength [lsearch -all -index 0 $clusters $kind]]
}
report_figure spare_clusters [llength $clusters]
report_figure spare_cells $spare_cells
report_figure spare_area_um2 [format %.3f $spare_area]

save_stage 3_3_spares
