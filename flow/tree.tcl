source [file join [file dirname [info script]] finish.tcl]

open_corner_stage $results/3_place.odb
set block [ord::get_db_block]

source $flow_dir/clock_tree.tcl

set ::clock_tree_built 1
set_timing_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_1_tree_skew.txt
report_clock_latency -digits 1 > $reports/4_1_tree_latency.txt
report_corner_timing 4_1_tree
report_stage_resources 4_1_tree
save_stage 4_1_tree
