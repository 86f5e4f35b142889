set flow_dir [file dirname [file normalize [info script]]]
set results $::env(LAYOUT_DIR)
set reports $results/reports
file mkdir $results $reports

source $flow_dir/$::env(DESIGN)/setup.tcl
set_thread_count $threads

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc load_libraries {} {
  global platform_dir lib_corner vt_flavors macro_masters
  read_lef $::env(TECH_LEF)
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }

  set lib_dir $platform_dir/lib/NLDM
  foreach vt [lmap flavor $vt_flavors {expr {$flavor eq "R" ? "RVT" : "${flavor}VT"}}] {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      foreach lib [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${lib_corner}_nldm_*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
  }
}

proc set_layer_parasitics {} {
  source $::env(SET_RC)
}

# scan_en stays free in the flow, so that shift paths get hold repair
proc set_timing_constraints {} {
  set ::scan_en_free 1
  read_sdc $::env(SDC)
}

proc open_stage {name} {
  global results dont_use_cells
  load_libraries
  read_db $results/$name.odb
  set_timing_constraints
  set_layer_parasitics
  set_dont_use $dont_use_cells
}

proc save_stage {name} {
  global results reports figures
  write_db $results/$name.odb
  write_def $results/$name.def
  set stream [open $reports/$name.figures w]
  puts -nonewline $stream $figures
  close $stream
}

set figures {}
proc report_figure {name value} {
  global figures
  puts [format "figure %-28s %s" $name $value]
  append figures "$name\t$value\n"
}

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found $inst
    }
  }
  return $found
}

# hierarchical name without the escapes of the netlist
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# index of the last [N] in a hierarchical name, such as u_lane[3].u_coded.u_macro
proc instance_index {inst} {
  if {![regexp {\[(\d+)\][^\[]*$} [plain_name $inst] -> index]} {
    error "no index in instance name [$inst getName]"
  }
  return $index
}

proc sorted_by_index {insts} {
  set pairs [lmap inst $insts {list [instance_index $inst] $inst}]
  return [lmap pair [lsort -integer -index 0 $pairs] {lindex $pair 1}]
}

proc signal_pins {master} {
  set names {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      lappend names [$mterm getName]
    }
  }
  return [lsort $names]
}

# plain flop -> {scan twin, whether its data needs an inverter}; flops with set or clear have no twin
proc scan_twin {master} {
  set db [ord::get_db]
  if {![regexp {^DFF([HL])Q(N?)x(\d+)_(ASAP7_75t_\w+)$} [$master getName] -> edge inverted drive suffix]} {
    return {}
  }
  set output [expr {$inverted eq "N" ? "QN" : "Q"}]
  if {[signal_pins $master] ne [lsort [list CLK D $output]]} {
    return {}
  }
  set twin [$db findMaster SDF${edge}x${drive}_$suffix]
  if {$twin eq "NULL" || [signal_pins $twin] ne {CLK D QN SE SI}} {
    error "no scan twin for [$master getName]"
  }
  return [list $twin [expr {$output eq "Q"}]]
}

# mouths of the channels between facing macros on the north edge: {name lx ly ux uy} in microns
proc channel_mouths {depth} {
  set block [ord::get_db_block]
  set core_uy [[$block getCoreArea] yMax]
  set row {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && $core_uy - [[$inst getBBox] yMax] < [dbu 0.5]} {
      lappend row [list [[$inst getBBox] xMin] $inst]
    }
  }
  set row [lmap item [lsort -integer -index 0 $row] {lindex $item 1}]
  set mouths {}
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    if {[$left getOrient] ne "MY" || [$right getOrient] ne "R0"} {
      continue
    }
    set lx [um [[$left getBBox] xMax]]
    set ux [um [[$right getBBox] xMin]]
    set bottom [um [expr {max([[$left getBBox] yMin], [[$right getBBox] yMin])}]]
    lappend mouths [list channel[llength $mouths] $lx [expr {$bottom - $depth}] $ux [expr {$bottom + $depth}]]
  }
  return $mouths
}
