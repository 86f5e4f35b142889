set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set die [$block getDieArea]
set die_ux [um [$die xMax]]

proc width_of {inst} { return [um [[$inst getMaster] getWidth]] }
proc height_of {inst} { return [um [[$inst getMaster] getHeight]] }

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  set box [$inst getBBox]
  puts [format "macro %-48s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orientation \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# reorder bank number: u_pair<P>.u_bank_low holds bank P and u_bank_high bank P + 2
proc bank_number {inst} {
  if {[regexp {u_pair(\d+)\.u_bank_(low|high)\.} [plain_name $inst] -> pair side]} {
    return [expr {$side eq "high" ? $pair + 2 : $pair}]
  }
  return [instance_index $inst]
}

# macro row along the north edge
set edge_rows [sorted_by_index [instances_of fakeram7_256x256]]
set banks [lmap pair [lsort -integer -index 0 [lmap inst [instances_of fakeram_256x128] {list [bank_number $inst] $inst}]] {
  lindex $pair 1
}]
if {[llength $edge_rows] != 4 || [llength $banks] != 4} {
  error "expected four edge-row and four reorder macros"
}
set pairs [list \
  [list [lindex $edge_rows 0] [lindex $edge_rows 1]] \
  [list [lindex $edge_rows 2] [lindex $edge_rows 3]] \
  [list [lindex $banks 0] [lindex $banks 2]] \
  [list [lindex $banks 1] [lindex $banks 3]]]

set row_width 0.0
foreach pair $pairs {
  lassign $pair left right
  set row_width [expr {$row_width + [width_of $left] + $channel_width + [width_of $right]}]
}
set pair_gap [expr {($core_ux - $core_lx - $ring_corner_width - $row_east_gap - $row_width) / ([llength $pairs] - 1)}]
if {$pair_gap < 0} {
  error [format "macro row of %.1f um does not fit the core" $row_width]
}
set pair_gap [expr {floor($pair_gap / $site_width) * $site_width}]
report_figure macro_pair_gap_um [format %.3f $pair_gap]

# the left macro of a pair is mirrored so that both pin edges face the channel
set row_y [expr {$core_uy - [height_of [lindex $edge_rows 0]]}]
set x [expr {$core_lx + $ring_corner_width}]
foreach pair $pairs {
  lassign $pair left right
  place_fixed $left $x $row_y MY
  set x [expr {$x + [width_of $left] + $channel_width}]
  place_fixed $right $x $row_y R0
  set x [expr {$x + [width_of $right] + $pair_gap}]
}
set row_bottom $core_uy
foreach inst [concat $edge_rows $banks] {
  set row_bottom [expr {min($row_bottom, [um [[$inst getBBox] yMin]])}]
}

# lane strips: coded-tile SRAM on the south edge, coefficient file above it, pins facing the lane logic
set coded [sorted_by_index [instances_of fakeram_256x64]]
set coefficients [sorted_by_index [instances_of fakeregfile_64x64]]
set lanes [llength $coded]
if {$lanes < 3 || $lanes != [llength $coefficients]} {
  error "expected one coded-tile SRAM and one coefficient file per lane"
}
set lanes_x [expr {$core_lx + $ring_corner_width}]
set lane_width [expr {floor(($core_ux - $demosaic_width - $lanes_x) / $lanes / $site_width) * $site_width}]
report_figure lane_width_um [format %.3f $lane_width]
foreach sram $coded regfile $coefficients {
  set lane [instance_index $sram]
  set strip_ux [expr {$lanes_x + ($lane + 1) * $lane_width}]
  place_fixed $sram [expr {$strip_ux - [width_of $sram]}] $core_ly R0
  set sram_uy [um [[$sram getBBox] yMax]]
  place_fixed $regfile [expr {$strip_ux - [width_of $regfile]}] $sram_uy R0
}
set lanes_ux [expr {$lanes_x + $lanes * $lane_width}]

# soft blockages keep logic out of the channel mouths, where the buses of a pair leave
lassign $mouth_blockage_span span_low span_high
foreach mouth [channel_mouths $mouth_depth] {
  lassign $mouth name lx ly ux uy
  set bottom [expr {($ly + $uy) / 2.0}]
  if {$name in $mouth_blockages} {
    create_blockage -soft -region [list $lx [expr {$bottom + $span_low}] $ux [expr {$bottom + $span_high}]]
  }
}

# keep-out for the process monitor
set keepout_lx [expr {$core_ux - $keepout_width}]
set keepout_uy [expr {$core_ly + $keepout_height}]
if {$keepout_lx < $lanes_ux} {
  error "keep-out overlaps the lane strips"
}
create_blockage -region [list $keepout_lx $core_ly $core_ux $keepout_uy]
foreach name $routing_layers {
  set layer [[ord::get_db_tech] findLayer $name]
  odb::dbObstruction_create $block $layer [dbu $keepout_lx] 0 [dbu $die_ux] [dbu $keepout_uy]
}

foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box yMin]] >= $keepout_uy || [um [$box xMax]] <= $keepout_lx} {
    continue
  }
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_master [$row getSite]
  set sites [expr {int(floor(($keepout_lx - [um [$box xMin]]) / $site_width + 1e-6))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_master {*}$origin $orient HORIZONTAL $sites [dbu $site_width]
}

# taps, also in the macro channels
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins by interface
set core_mid_y [expr {($core_ly + $row_bottom) / 2.0}]
set_io_pin_constraint -pin_names [get_ports s_axis_*] \
  -region left:[expr {$core_mid_y - 40}]-[expr {$core_mid_y + 40}]
set_io_pin_constraint -pin_names [get_ports m_axis_*] \
  -region right:[expr {$keepout_uy + 0.5}]-[expr {$row_bottom - 2.0}]
set_io_pin_constraint -pin_names [get_ports {ring_in_* ring_out_*}] \
  -region top:[expr {$core_lx + 1}]-[expr {$core_lx + $ring_corner_width - 1}]
set clock_x [expr {$lanes_x + 2 * $lane_width}]
set_io_pin_constraint -pin_names [get_ports {clk ring_clk rst_n ring_rst_n scan_en}] \
  -region bottom:[expr {$clock_x + 2}]-[expr {$clock_x + 18}]
set_io_pin_constraint -pin_names [get_ports scan_in*] \
  -region bottom:[expr {$core_lx + 1}]-[expr {$lanes_x - 1}]
set_io_pin_constraint -pin_names [get_ports scan_out*] \
  -region bottom:[expr {$lanes_ux + 1}]-[expr {$keepout_lx - 1}]
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# preview pins at an even pitch between the keep-out and the macro row, on tracks
set preview [lsort -dictionary [lmap port [get_ports m_axis_*] {get_full_name $port}]]
set pin_box [[lindex [[$block findBTerm [lindex $preview 0]] getBPins] 0] getBBox]
set pin_size [list [um [$pin_box dx]] [um [$pin_box dy]]]
set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer $pin_layer_horizontal]] getGridY]
set low [expr {$keepout_uy + 1.0}]
set pitch [expr {($row_bottom - 2.0 - $low) / ([llength $preview] - 1)}]
set index 0
foreach name $preview {
  set target [dbu [expr {$low + $index * $pitch}]]
  set track [lindex $tracks 0]
  foreach candidate $tracks {
    if {abs($candidate - $target) < abs($track - $target)} {
      set track $candidate
    }
  }
  place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $die_ux [um $track]] \
    -pin_size $pin_size -force_to_die_boundary
  incr index
}
report_figure preview_pin_pitch_um [format %.3f $pitch]

# region guides
proc make_region {name boxes} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType $::region_type
  foreach box $boxes {
    lassign $box lx ly ux uy
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
  }
  return [odb::dbGroup_create $region $name]
}

set lower_uy [expr {$row_bottom - $macro_halo}]
set regions {}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set strip_lx [expr {$lanes_x + $lane * $lane_width}]
  lappend regions [list lane$lane "^u_lane\\\[$lane\\\]\\." \
    [list [list $strip_lx $core_ly [expr {$strip_lx + $lane_width}] $lower_uy]]]
}
lappend regions [list dispatch {^u_dispatch\.} \
  [list [list $core_lx [expr {$core_mid_y - 40}] $lanes_x [expr {min($core_mid_y + 40, $lower_uy)}]]]]
lappend regions [list ring_node $ring_node_pattern \
  [list [list $core_lx $row_bottom [expr {$core_lx + $ring_corner_width}] $core_uy]]]
lappend regions [list demosaic {^u_demosaic\.} \
  [list [list $lanes_ux $keepout_uy $core_ux $lower_uy] [list $lanes_ux $core_ly $keepout_lx $keepout_uy]]]

# wrapper registers stay free to sit beside their macro
set wrappers {}
foreach inst [instances_of $macro_masters] {
  set name [plain_name $inst]
  lappend wrappers [string range $name 0 [string last . $name]]
}
set groups {}
foreach region $regions {
  lassign $region name pattern boxes
  lappend groups [list [make_region $name $boxes] $pattern]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst isPhysicalOnly]} {
    continue
  }
  set name [plain_name $inst]
  set wrapped 0
  foreach prefix $wrappers {
    if {[string first $prefix $name] == 0} {
      set wrapped 1
      break
    }
  }
  if {$wrapped} {
    continue
  }
  foreach group $groups {
    if {[regexp [lindex $group 1] $name]} {
      [lindex $group 0] addInst $inst
      break
    }
  }
}

# unnamed logic joins the group that all its grouped neighbours share
for {set round 0} {$round < $region_rounds} {incr round} {
  set joins {}
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isPhysicalOnly]} {
      continue
    }
    set neighbours {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net getITermCount] > $region_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set group [[$other getInst] getGroup]
        if {$group ne "NULL"} {
          dict set neighbours $group 1
        }
      }
    }
    if {[dict size $neighbours] == 1} {
      lappend joins [list [dict keys $neighbours] $inst]
    }
  }
  foreach join $joins {
    [lindex $join 0] addInst [lindex $join 1]
  }
}

foreach group $groups {
  report_figure region_cells_[[lindex $group 0] getName] [llength [[lindex $group 0] getInsts]]
}
