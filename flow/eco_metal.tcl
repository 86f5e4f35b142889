# Metal-only ECO on a routed database, in three sessions (ECO_PHASE):
#   patch  the patch rewires spare cells and cut pins in the base database; the netlist goes out
#          as a DEF with the base's wiring unchanged
#   route  a scratch database from the DEF of the nets to route, in which all other wiring near
#          them stands as blockages, routed on the layers up to ECO_TOP_LAYER only
#   final  the spliced DEF becomes the stage's database, extracted and timed at every corner
source [file join [file dirname [info script]] finish.tcl]

switch $::env(ECO_PHASE) {
  patch {
    set ::clock_tree_built 1
    open_corner_stage $::env(ECO_FROM)
    set block [ord::get_db_block]
    set cells_before [llength [$block getInsts]]
    # the spares and their ties are kept from the flow's repairs, not from this patch
    foreach inst [$block getInsts] {
      if {[string match spare_c* [$inst getName]]} {
        $inst setDoNotTouch 0
      }
    }
    foreach net [$block getNets] {
      if {[string match spare_c* [$net getName]]} {
        $net setDoNotTouch 0
      }
    }
    source $::env(ECO_PATCH)
    if {[llength [$block getInsts]] != $cells_before} {
      error "the patch added or removed cells"
    }
    write_def $::env(ECO_PATCHED_DEF)
  }
  route {
    read_lef $::env(TECH_LEF)
    foreach flavor $vt_flavors {
      read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $macro_masters {
      read_lef $platform_dir/lef/$master.lef
    }
    read_def $::env(ECO_SCRATCH_DEF)
    set_routing_layers -signal M2-$::env(ECO_TOP_LAYER)
    global_route -verbose
    detailed_route -bottom_routing_layer M2 -top_routing_layer $::env(ECO_TOP_LAYER) \
      -output_drc $reports/6_metal_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    report_figure metal_route_violations $violations
    write_def $::env(ECO_ROUTED_DEF)
    if {$violations > 0} {
      error "$violations violations are left after routing the new branches"
    }
  }
  final {
    set ::clock_tree_built 1
    load_corner_libraries
    read_def $::env(ECO_FINAL_DEF)
    set_timing_constraints
    set_layer_parasitics
    set_extraction_rules_file $::env(RCX_RULES)
    set_dont_use $dont_use_cells
    check_placement -verbose
    set antennas [check_antennas -report_file $reports/6_metal_antennas.rpt]
    report_figure metal_antenna_violations $antennas
    if {$antennas > 0} {
      error "$antennas antenna violations after the metal ECO"
    }
    report_stage_resources 6_final
    write_db $results/6_final.odb
    extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
    write_spef $results/6_final.spef
    foreach corner [dict keys $corners] {
      read_spef -corner $corner $results/6_final.spef
    }
    report_corner_paths 6_final
    report_corner_timing 6_final
    write_figures 6_final
  }
  default {
    error "unknown ECO_PHASE $::env(ECO_PHASE)"
  }
}
