source [file join [file dirname [info script]] finish.tcl]

open_corner_stage $results/3_place.odb
set block [ord::get_db_block]

# Each clock gate stands at the median of the registers it drives, so that the gated nets stay
# short; the tree then comes to the gate.
if {$clock_gates_at_sinks} {
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set xs {}
    set ys {}
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      foreach sink [$net getITerms] {
        if {[$sink getIoType] eq "INPUT"} {
          lassign [$sink getAvgXY] found x y
          lappend xs $x
          lappend ys $y
        }
      }
    }
    if {![llength $xs]} {
      continue
    }
    set box [$inst getBBox]
    set middle [expr {[llength $xs] / 2}]
    $inst setLocation [expr {[lindex [lsort -integer $xs] $middle] - [$box getDX] / 2}] \
      [expr {[lindex [lsort -integer $ys] $middle] - [$box getDY] / 2}]
    incr moved
  }
  detailed_placement
  check_placement -verbose
  report_figure clock_gates_moved $moved
}

source $flow_dir/clock_tree.tcl

set ::clock_tree_built 1
set_timing_constraints
estimate_parasitics -placement
report_clock_skew -digits 1 > $reports/4_1_tree_skew.txt
report_clock_latency -digits 1 > $reports/4_1_tree_latency.txt
report_corner_timing 4_1_tree
report_stage_resources 4_1_tree
save_stage 4_1_tree
