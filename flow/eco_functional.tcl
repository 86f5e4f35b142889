source [file join [file dirname [info script]] finish.tcl]
source $::env(ECO_PATCH)

set ::clock_tree_built 1
open_corner_stage $::env(ECO_FROM)
set block [ord::get_db_block]
report_figure eco_from [file tail $::env(ECO_FROM)]
foreach corner [dict keys $corners] {
  read_spef -corner $corner [file rootname $::env(ECO_FROM)].spef
}
report_corner_timing 6_eco_before

# the routed cells stay where they are; only the patch's own cells get sites
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [$inst getMaster]
}
remove_fillers
global_route -start_incremental

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "no net $name in the routed database"
  }
  return $net
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Of the nets that carry the same value, a new cell takes the one whose driver lies nearest,
# unless the net is a clock or a port's own net.
proc nearest_net {name point} {
  global eco_alternatives
  set best [find_net $name]
  if {![dict exists $eco_alternatives $name]} {
    return $best
  }
  set best_distance inf
  foreach candidate [concat [list $name] [dict get $eco_alternatives $name]] {
    set net [[ord::get_db_block] findNet $candidate]
    if {$net eq "NULL" || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lassign [center_of [$iterm getInst]] x y
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$distance < $best_distance} {
          set best $net
          set best_distance $distance
        }
      }
    }
  }
  return $best
}

# removed gates
set touched {}
foreach name $eco_removed {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
  odb::dbInst_destroy $inst
}
report_figure eco_cells_removed [llength $eco_removed]

# new cells beside the register that they feed
set new_nets {}
set added {}
foreach entry $eco_instances {
  lassign $entry name master_name pins
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  set anchor [$block findInst [dict get $eco_anchors $name]]
  if {$anchor eq "NULL"} {
    error "no anchor for $name"
  }
  set point [center_of $anchor]
  $inst setLocation [lindex $point 0] [lindex $point 1]
  $inst setPlacementStatus PLACED
  lappend added $inst
  foreach {pin reference} $pins {
    lassign $reference kind net_name
    if {$kind eq "new"} {
      if {![dict exists $new_nets $net_name]} {
        dict set new_nets $net_name [odb::dbNet_create $block $net_name]
      }
      set net [dict get $new_nets $net_name]
    } elseif {$pin eq "CLK"} {
      set net [find_net $net_name]
    } else {
      set net [nearest_net $net_name $point]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "no pin $pin on $name"
    }
    $iterm connect $net
    dict set touched [$net getName] 1
  }
}
report_figure eco_cells_added [llength $added]

# changed registers take their new next state
foreach entry $eco_reconnect {
  lassign $entry name pin reference
  lassign $reference kind net_name
  set inst [$block findInst $name]
  set iterm [$inst findITerm $pin]
  dict set touched [[$iterm getNet] getName] 1
  $iterm disconnect
  set net [expr {$kind eq "new" ? [dict get $new_nets $net_name] : [find_net $net_name]}]
  $iterm connect $net
  dict set touched [$net getName] 1
}
global_connect

# nets left with no pin at all
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}

# only the new cells are legalized
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst $added {
  lassign [center_of $inst] x y
  puts "placed [$inst getName] [[$inst getMaster] getName] at [format %.3f [um $x]] [format %.3f [um $y]]"
}

# wires of the touched nets are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_figure eco_nets_touched [dict size $touched]
global_route -end_incremental
detailed_route -output_drc $reports/6_eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
report_figure eco_route_violations $violations
if {$violations > 0} {
  save_stage 6_eco_failed
  error "$violations violations are left after the ECO route"
}

# fill again
filler_placement -prefix FILLER_ [concat {*}[lmap flavor $vt_flavors {list FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor}]]
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/6_eco_antennas.rpt]
if {$antennas > 0} {
  error "$antennas antenna violations after the ECO"
}
report_stage_resources 6_final
save_stage 6_final

# timing on extracted wires, after the database is written
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
report_corner_paths 6_final
report_corner_timing 6_final
write_figures 6_final
