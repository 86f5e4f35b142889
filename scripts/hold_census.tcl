source [file join [file dirname [file normalize [info script]]] .. flow finish.tcl]
set_thread_count $::env(CENSUS_THREADS)

set database $::env(CHECK_DB)
set stage [file rootname [file tail $database]]
if {![file exists $database]} {
  error "no database $database"
}
set records [open $::env(CENSUS_RECORDS) w]
proc record {args} {
  global records
  puts $records [join $args \t]
}

# the typical corner only prices power; clocks are propagated from the tree stages (4_*) on
dict set corners typical TT
set ::clock_tree_built [expr {[string compare $stage 4] >= 0}]
open_corner_stage $database
set block [ord::get_db_block]

# Stages without a SPEF get the placement estimate, also 5_groute, because a saved
# database holds no route guides for the global-route estimate.
set spef [file rootname $database].spef
if {[file exists $spef]} {
  foreach corner [dict keys $corners] {
    read_spef -corner $corner $spef
  }
  set parasitics "SPEF [file tail $spef]"
} else {
  estimate_parasitics -placement
  set parasitics "the placement estimate, as the stage has no SPEF"
}
record stage $stage $parasitics $database
record worst_hold_fast_ps [format %.3f [worst_slack -min -corner fast]] $hold_margin

# masters and hold cells
set used_masters {}
set hold_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set used_masters [$master getName] $master
  if {[regexp {^hold\d+$} [plain_name $inst]] || [regexp {^HB[1-4]xp67_} [$master getName]]} {
    lappend hold_insts $inst
  }
}
dict for {name master} $used_masters {
  record master $name [format %.5f [expr {[um [$master getWidth]] * [um [$master getHeight]]}]] [$master getType]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# chains: hold cells joined output to input
set is_hold {}
foreach inst $hold_insts {
  dict set is_hold [plain_name $inst] 1
}
set next {}
foreach inst $hold_insts {
  set name [plain_name $inst]
  dict set next $name {}
  set net [output_net $inst]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set load [plain_name [$iterm getInst]]
    if {[$iterm isInputSignal] && [dict exists $is_hold $load]} {
      dict lappend next $name $load
    }
  }
}
set neighbours $next
dict for {name loads} $next {
  foreach load $loads {
    dict lappend neighbours $load $name
  }
}
set chain_of {}
set chains {}
foreach name [lsort -dictionary [dict keys $next]] {
  if {[dict exists $chain_of $name]} {
    continue
  }
  set id [llength $chains]
  set members {}
  set queue [list $name]
  dict set chain_of $name $id
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lappend members $current
    foreach other [dict get $neighbours $current] {
      if {![dict exists $chain_of $other]} {
        dict set chain_of $other $id
        lappend queue $other
      }
    }
  }
  lappend chains $members
}

proc escaped {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

proc output_pin {name} {
  return [get_pins -of_objects [get_cells [escaped $name]] -filter "direction == output"]
}

proc worst_min_path {args} {
  return [lindex [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack {*}$args] 0]
}

proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return [list port port -]
  }
  return [list pin [get_property [$pin instance] ref_name] [get_property $pin lib_pin_name]]
}

# worst hold path through each cell
foreach inst $hold_insts {
  set name [plain_name $inst]
  set path [worst_min_path -through [output_pin $name]]
  set fields [list cell $name [[$inst getMaster] getName] [dict get $chain_of $name] [join [dict get $next $name] ,]]
  if {$path eq ""} {
    record {*}$fields none
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  record {*}$fields [format %.3f [get_property $path slack]] \
    [get_full_name $start] {*}[pin_kind $start] [get_full_name $end] {*}[pin_kind $end]
}

proc report_path_lines {chain phase args} {
  with_output_to_variable text [list report_checks -path_delay min -corner fast -group_path_count 1 \
    -format full -digits 3 {*}$args]
  foreach line [split $text \n] {
    if {[string trim $line] ne ""} {
      record path $chain $phase $line
    }
  }
}

# worst hold path through the last cells of each chain
set launches {}
set id 0
foreach members $chains {
  set lasts {}
  foreach name $members {
    if {![llength [dict get $next $name]]} {
      lappend lasts $name
    }
  }
  set last_pins [lmap name $lasts {output_pin $name}]
  set path [worst_min_path -through $last_pins]
  if {$path eq ""} {
    record chain $id [llength $members] [join $lasts ,] none
    incr id
    continue
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set from [expr {[$start is_top_level_port] ? $start : [$start instance]}]
  record chain $id [llength $members] [join $lasts ,] [format %.3f [get_property $path slack]] \
    [get_full_name $start] [get_full_name $end]
  report_path_lines $id worst -from $from -through $last_pins -to $end

  # launch registers of another threshold than RVT, for the twin swap
  if {![$start is_top_level_port]} {
    set launch [$start instance]
    set master [get_property $launch ref_name]
    if {[regexp {^(.+_ASAP7_75t_)(L|SL)$} $master -> stem]} {
      set first [lindex [get_property $path points] 0]
      dict set launches $id [list $launch $master ${stem}R [$first pin] [$first edge] $last_pins $end]
    }
  }
  incr id
}

# Each non-RVT launch register takes its RVT twin, all at once, and the same paths are
# reported again for their clock-to-Q arcs. The masters are put back before anything else.
set originals {}
dict for {id launch} $launches {
  lassign $launch cell master twin
  dict set originals [get_full_name $cell] [list $cell $master $twin]
}
dict for {name entry} $originals {
  lassign $entry cell master twin
  if {![replace_cell $cell $twin]} {
    error "$name cannot take $twin"
  }
}
dict for {id launch} $launches {
  lassign $launch cell master twin q_pin edge last_pins end
  record launch $id [get_full_name $cell] $master $twin
  set through [expr {$edge eq "^" ? "-rise_through" : "-fall_through"}]
  report_path_lines $id twin -from $cell $through $q_pin -through $last_pins -to $end
}
dict for {name entry} $originals {
  lassign $entry cell master twin
  if {![replace_cell $cell $master] || [get_property $cell ref_name] ne $master} {
    error "$name does not return to $master"
  }
}

# clock tree from the clock ports: buffers, gates and the clock pins that they reach
set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend sources [list [$bterm getNet] 0]
    }
  }
}
if {![llength $sources]} {
  error "no clock port with a net"
}
set tree {}
set sinks {}
set seen {}
while {[llength $sources]} {
  set sources [lassign $sources item]
  lassign $item net gated
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [plain_name [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    set inputs 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
    if {[regexp {^ICG} $master] && $pin eq "CLK"} {
      set kind gate
      dict set tree [plain_name $inst] [list gate $master]
      lappend sources [list [output_net $inst] 1]
    } elseif {[[$inst getMaster] isBlock]} {
      set kind macro
    } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master] && $pin eq "CLK"} {
      set kind register
    } elseif {$inputs == 1 && [output_net $inst] ne "NULL"} {
      set kind buffer
      if {![dict exists $tree [plain_name $inst]]} {
        dict set tree [plain_name $inst] [list trunk $master]
      }
      lappend sources [list [output_net $inst] $gated]
    } else {
      set kind other
    }
    if {$kind in {gate macro register} && $driver ne "" && [lindex [dict get $tree $driver] 0] eq "trunk"} {
      dict set tree $driver [list leaf [lindex [dict get $tree $driver] 1]]
    }
    if {$kind ne "buffer" && $kind ne "gate"} {
      dict incr sinks $kind
      if {$gated} {
        dict incr sinks ${kind}_gated
      }
      if {$kind eq "other"} {
        dict lappend sinks other_pins "[plain_name $inst]/$pin"
      }
    }
  }
}
dict for {name entry} $tree {
  record tree $name {*}$entry
}
foreach kind {register macro other} {
  set count [expr {[dict exists $sinks $kind] ? [dict get $sinks $kind] : 0}]
  set gated [expr {[dict exists $sinks ${kind}_gated] ? [dict get $sinks ${kind}_gated] : 0}]
  record sinks $kind $count $gated
}
if {[dict exists $sinks other_pins]} {
  record other_clock_loads {*}[lrange [dict get $sinks other_pins] 0 9]
}

# estimated power of every cell at TT with the tool's default activity, in W
set typical [sta::find_scene typical]
set physical [dict filter $used_masters script {name master} {
  expr {[$master getType] in {CORE_SPACER CORE_WELLTAP}}
}]
foreach inst [sta::network_leaf_instances] {
  set master [get_property $inst ref_name]
  if {[dict exists $physical $master]} {
    continue
  }
  record inst [string map {\\ {}} [get_full_name $inst]] $master {*}[lrange [sta::instance_power $inst $typical] 0 2]
}

record end
close $records
puts "census: records written for $stage"
