source [file join [file dirname [info script]] util.tcl]

# chains are stitched between global placement and repair, and spare cells added after them
open_stage $::env(PLACE_FROM)
set block [ord::get_db_block]
estimate_parasitics -placement

# a buffer at every port, so that the chip's wiring meets one known cell
buffer_ports

# electrical repair and legal placement
repair_design
detailed_placement
improve_placement
check_placement -verbose

# reports at the slow corner
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 3 > $reports/3_place_setup.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
report_design_area
report_figure place_worst_slack_ns [format %.3f [expr {1e9 * [sta::worst_slack_cmd max]}]]
report_figure place_tns_ns [format %.3f [expr {1e9 * [sta::total_negative_slack_cmd max]}]]

# utilization less the keep-out
set core [$block getCoreArea]
set used 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {![$master isBlock]} {
    incr cells
  }
}
lassign $keepout_size keepout_width keepout_height
set free [expr {[um [$core dx]] * [um [$core dy]] - $keepout_width * $keepout_height}]
report_figure place_cells $cells
report_figure place_utilization_pct [format %.2f [expr {100.0 * $used / $free}]]

save_stage 3_place
