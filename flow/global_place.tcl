source [file join [file dirname [info script]] util.tcl]

open_stage 2_floorplan
set block [ord::get_db_block]

# region guides as a seeded start, so that the placer may still move any cell
# a region left in the database would fence out every cell outside its group
expr {srand(1)}
set seeded 0
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region eq "NULL"} {
    continue
  }
  set boxes [$region getBoundaries]
  set total 0.0
  foreach box $boxes {
    set total [expr {$total + double([$box dx]) * [$box dy]}]
  }
  foreach inst [$group getInsts] {
    set pick [expr {rand() * $total}]
    foreach box $boxes {
      set pick [expr {$pick - double([$box dx]) * [$box dy]}]
      if {$pick <= 0} {
        break
      }
    }
    $inst setLocation [expr {[$box xMin] + int(rand() * [$box dx])}] [expr {[$box yMin] + int(rand() * [$box dy])}]
    $inst setPlacementStatus PLACED
    $group removeInst $inst
    incr seeded
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
report_figure place_seeded_cells $seeded

# global placement, ideal clocks
global_placement -timing_driven -skip_initial_place -density $place_density

save_stage 3_1_global_place
