source [file join [file dirname [info script]] finish.tcl]

set tree_from [expr {[info exists ::env(CTS_FROM)] ? $::env(CTS_FROM) : "3_place"}]
open_corner_stage $results/$tree_from.odb
set block [ord::get_db_block]

# the tree, unless an earlier stage built it
if {$tree_from eq "3_place"} {
  source $flow_dir/clock_tree.tcl
}

# the tree is built: port delays follow the mean arrival
set ::clock_tree_built 1
set_timing_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_cts_skew_before_repair.txt
report_corner_timing 4_cts_tree

# repair at both corners
repair_timing -setup -setup_margin $setup_margin
recover_thresholds 4_cts
repair_hold [stage_hold_margin 4_cts $hold_margin]
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_cts_skew.txt
report_clock_latency -digits 1 > $reports/4_cts_latency.txt
report_corner_paths 4_cts
report_corner_timing 4_cts
report_stage_resources 4_cts
save_stage 4_cts
