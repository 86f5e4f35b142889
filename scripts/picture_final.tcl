source [file join [file dirname [file normalize [info script]]] .. flow util.tcl]
source [file join [file dirname [file normalize [info script]]] picture_util.tcl]

# the viewer stays open after an error, so every error ends the run here
if {[catch {
  set block [picture_read_layout $results/6_final.def]

  # macros by role, as in the floorplan
  proc role {inst} {
    set name [plain_name $inst]
    if {[regexp {^u_demosaic\..*g_macro\[(\d+)\]} $name -> index]} {
      return "edge row $index"
    }
    if {[regexp {u_pair(\d+)\.u_bank_(low|high)\.} $name -> pair side]} {
      return "bank [expr {$side eq "high" ? $pair + 2 : $pair}]"
    }
    if {[regexp {^u_lane\[(\d+)\]\.u_payload\.} $name -> index]} {
      return "coded $index"
    }
    if {[regexp {^u_lane\[(\d+)\]\.u_coefficients\.} $name -> index]} {
      return "coef $index"
    }
    return $name
  }
  foreach inst [instances_of $macro_masters] {
    set box [$inst getBBox]
    gui::add_label [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
      [role $inst] center black 12
  }

  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set box [$blockage getBBox]
      gui::add_label [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] \
        keep-out center white 12
    }
  }

  # routed layout without fill and supply nets, small enough for the documents
  set die [$block getDieArea]
  set quiet [list -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Instances/Physical/Fill cell} false} -display_option {Misc/Instances/Names false}]
  save_image -area [list 0 0 [um [$die xMax]] [um [$die yMax]]] -width $::env(PICTURE_WIDTH) {*}$quiet \
    $::env(PICTURE_DIR)/final.png
} message]} {
  puts stderr $message
  exit 1
}
exit
