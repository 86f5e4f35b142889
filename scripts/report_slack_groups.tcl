source [file join [file dirname [file normalize [info script]]] .. flow finish.tcl]

# sign-off's view of the modes: scan_en held, the tree built
load_corner_libraries
read_db $::env(CHECK_DB)
set ::scan_en_free 0
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(CHECK_SPEF)
}

# groups of the speed grade's budget
set groups {
  idct_column    {-to   {get_cells u_lane*.u_idct.u_column.sums*}}
  idct_row       {-to   {get_cells u_lane*.u_idct.u_row.*}}
  vld_loop       {-from {get_cells u_lane*.u_vld.bit_pointer*}}
  demosaic_core  {-to   {get_cells u_demosaic.u_core.*}}
  preview_input  {-from {get_ports m_axis_tready}}
  preview_output {-to   {get_ports m_axis_*}}
  stream_ports   {-through {get_ports s_axis_*}}
  all            {}
}

# or the paths through given pins, such as the cut pins of a metal change
if {[info exists ::env(SLACK_THROUGH)] && [string trim $::env(SLACK_THROUGH)] ne ""} {
  set groups {}
  foreach pin $::env(SLACK_THROUGH) {
    lappend groups "through:$pin" [list -through [list get_pins [string map {[ \\[ ] \\]} $pin]]]
  }
}

foreach corner {slow fast} {
  foreach {check side} {setup max hold min} {
    foreach {group selection} $groups {
      set options {}
      foreach {option query} $selection {
        lappend options $option [eval $query]
      }
      set paths [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack {*}$options]
      if {![llength $paths] && [string match through:* $group]} {
        # a pin that a change ties to a constant starts no timed path
        puts [format "group %-15s %-5s %-4s no timed path" $group $check $corner]
        continue
      }
      if {![llength $paths]} {
        error "no $check path in the group $group"
      }
      set path [lindex $paths 0]
      puts [format "group %-15s %-5s %-4s slack %8.1f ps  %s -> %s" $group $check $corner \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
}
