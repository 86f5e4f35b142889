source [file join [file dirname [info script]] util.tcl]

load_libraries
read_verilog $::env(NETLIST)
link_design $design
set_timing_constraints
set_dont_use $dont_use_cells

# cell area after the scan swap
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
set swap_area 0.0
set inverter [[ord::get_db] findMaster $inverter_cell]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin $master]
  if {$twin ne {}} {
    lassign $twin twin_master needs_inverter
    set twin_area [expr {[um [$twin_master getWidth]] * [um [$twin_master getHeight]]}]
    set swap_area [expr {$swap_area + $twin_area - $area}]
    if {$needs_inverter} {
      set swap_area [expr {$swap_area + [um [$inverter getWidth]] * [um [$inverter getHeight]]}]
    }
  }
}
set scan_cell_area [expr {$cell_area + $swap_area}]

# outline
lassign $keepout_size keepout_width keepout_height
foreach library [[ord::get_db] getLibs] {
  if {[set site_master [$library findSite $site]] ne "NULL"} {
    break
  }
}
set site_width [um [$site_master getWidth]]
set row_height [um [$site_master getHeight]]
# A level that must take the place of an earlier one gives that core's size; otherwise the
# core is sized from the netlist and the utilization aim.
if {[info exists core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($scan_cell_area + $macro_area) / $core_utilization + $keepout_width * $keepout_height}]
  set core_width [expr {sqrt($core_area * $core_aspect)}]
  set core_height [expr {$core_area / $core_width}]
  set core_width [expr {round($core_width / $site_width) * $site_width}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set die_aspect [expr {$die_width / $die_height}]

report_figure synth_cell_area_um2 [format %.1f $cell_area]
report_figure scan_cell_area_um2 [format %.1f $scan_cell_area]
report_figure macro_area_um2 [format %.1f $macro_area]
report_figure core_width_um [format %.3f $core_width]
report_figure core_height_um [format %.3f $core_height]
report_figure core_area_um2 [format %.1f [expr {$core_width * $core_height}]]
report_figure die_width_um [format %.3f $die_width]
report_figure die_height_um [format %.3f $die_height]
report_figure die_area_um2 [format %.1f [expr {$die_width * $die_height}]]
report_figure die_aspect [format %.3f $die_aspect]
lassign $die_aspect_range aspect_low aspect_high
if {$die_aspect < $aspect_low || $die_aspect > $aspect_high} {
  error "die aspect $die_aspect outside $aspect_low to $aspect_high"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $::env(TRACKS)
set_routing_layers -signal $signal_layers -clock $clock_layers

source $flow_dir/$::env(DESIGN)/floorplan.tcl

# cells after the scan swap, taps and macros over the core less the keep-out
set used $swap_area
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set free [expr {$core_width * $core_height - $keepout_width * $keepout_height}]
report_figure start_utilization_pct [format %.2f [expr {100.0 * $used / $free}]]

save_stage 2_1_floorplan
