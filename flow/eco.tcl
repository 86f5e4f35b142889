source [file join [file dirname [info script]] finish.tcl]
source $flow_dir/$::env(DESIGN)/eco.tcl

set ::clock_tree_built 1
open_corner_stage $::env(ECO_FROM)
set block [ord::get_db_block]
report_figure eco_from [file tail $::env(ECO_FROM)]

# Parasitics come from files, because an extraction here would drop the router's patches
# from the database that this stage writes. Sign-off's are taken where it left one for
# every corner, else those that the routing stage wrote.
set spef_dir [expr {[info exists ::env(ECO_SPEF_DIR)] ? $::env(ECO_SPEF_DIR) : ""}]
set spef_files {}
dict for {corner process} $corners {
  if {$spef_dir ne "" && [file exists $spef_dir/$process.spef]} {
    dict set spef_files $corner $spef_dir/$process.spef
  }
}
if {[dict size $spef_files] == [dict size $corners]} {
  report_figure eco_parasitics signoff
} elseif {[file exists [file rootname $::env(ECO_FROM)].spef]} {
  dict for {corner process} $corners {
    dict set spef_files $corner [file rootname $::env(ECO_FROM)].spef
  }
  report_figure eco_parasitics own
} else {
  error "no parasitics for $::env(ECO_FROM)"
}
dict for {corner path} $spef_files {
  read_spef -corner $corner $path
}
report_corner_paths 6_eco_before
report_corner_timing 6_eco_before

set setup_worst [worst_slack -max]
set hold_worst [worst_slack -min]
set eco_hold_margin [stage_hold_margin 6_final $eco_hold_margin]
report_figure eco_needed [expr {$setup_worst < $eco_setup_margin || $hold_worst < $eco_hold_margin}]
if {$setup_worst >= $eco_setup_margin && $hold_worst >= $eco_hold_margin} {
  report_corner_timing 6_final
  report_stage_resources 6_final
  save_stage 6_final
  if {[file normalize [file rootname $::env(ECO_FROM)].spef] ne [file normalize $results/6_final.spef]} {
    file copy -force [file rootname $::env(ECO_FROM)].spef $results/6_final.spef
  }
  exit 0
}

# cells before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers
global_route -start_incremental

# repair
if {$setup_worst < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -sequence $eco_setup_moves -few_cells
}
recover_thresholds 6_final
if {[worst_slack -min] < $eco_hold_margin} {
  repair_hold $eco_hold_margin -skip_cell_moves
}

# new and resized cells, and every net that touches them
set changed {}
set touched {}
foreach name $eco_extra_nets {
  dict set touched $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  lappend changed $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] 1
    }
  }
}
report_figure eco_changed_cells [llength $changed]
report_figure eco_touched_nets [dict size $touched]

# only the changed cells are legalized
set changed_names {}
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of the touched nets are routed again
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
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

# timing of the result on our own extraction, after the database is written
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
write_spef $results/6_final.spef
report_corner_paths 6_final
report_corner_timing 6_final
write_figures 6_final
