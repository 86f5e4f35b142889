# Shared by the picture scripts, after flow/util.tcl: the layout's LEFs with one DEF, and the
# display options that leave only the cells in view.

proc picture_read_layout {def} {
  global vt_flavors platform_dir macro_masters
  read_lef $::env(TECH_LEF)
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
  read_def $def
  return [ord::get_db_block]
}

proc picture_cells_only {} {
  return [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option {Nets/Clock false} -display_option {Nets/Reset false} \
    -display_option {{Instances/Physical/Fill cell} false}]
}

# bounds {x0 y0 x1 y1} in database units, grown to hold a box
proc picture_grow {bounds box} {
  if {$bounds eq ""} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign $bounds x0 y0 x1 y1
  return [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
    [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
}

# the window in microns around bounds, with the margin of PICTURE_MARGIN
proc picture_area {bounds} {
  set margin [dbu $::env(PICTURE_MARGIN)]
  lassign $bounds x0 y0 x1 y1
  return [list [um [expr {$x0 - $margin}]] [um [expr {$y0 - $margin}]] [um [expr {$x1 + $margin}]] \
    [um [expr {$y1 + $margin}]]]
}
