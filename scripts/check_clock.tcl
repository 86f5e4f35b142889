source [file join [file dirname [file normalize [info script]]] .. flow finish.tcl]

set mode $::env(CHECK_MODE)
set database $::env(CHECK_DB)
set failures 0
proc verdict {ok text} {
  global failures
  if {$ok} {
    puts "pass  $text"
  } else {
    puts "FAIL  $text"
    incr failures
  }
}

load_corner_libraries
read_db $database
if {![design_is_routed]} {
  error "$database is not routed"
}

# Clock-path slew limits are taken from the SDC as it is read, so that any form of
# set_max_transition -clock_path counts.
set clock_slew_limits {}
rename set_max_transition set_max_transition_as_read
proc set_max_transition {args} {
  global clock_slew_limits
  set words [lsearch -all -inline -not -regexp $args {^-[a-z_]+$}]
  if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
    error "set_max_transition $args: expected a value and objects"
  }
  lassign $words value objects
  if {"-clock_path" in $args} {
    foreach clock $objects {
      set name [get_name $clock]
      if {![dict exists $clock_slew_limits $name] || $value < [dict get $clock_slew_limits $name]} {
        dict set clock_slew_limits $name $value
      }
    }
  }
  set_max_transition_as_read {*}$args
}

# sign-off's view: scan_en held by the mode, clocks propagated
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layer_parasitics
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# clock arrival midway between early and late, in ps
proc arrival {pin corner clock} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# registers of the tree: rising-edge flops, no macros and no clock gates
proc tree_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $output]} {
        set gate 1
      }
    }
    if {!$gate} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
  return $sinks
}

# registers on the paths of the data ports
set data_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni $reset_ports} {
    lappend data_inputs $port
  }
}
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[$pin is_top_level_port]} {
    continue
  }
  foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock == 1"] {
    dict set port_registers [get_full_name $clock_pin] 1
  }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
  if {![$pin is_top_level_port] && [get_property $pin is_register_clock]} {
    dict set port_registers [get_full_name $pin] 1
  }
}
puts "mode $mode: [dict size $port_registers] registers on port paths"
if {![dict size $port_registers]} {
  verdict 0 "$mode: no register found on the paths of the data ports"
}
set reached {}

# skew, insertion delay and port registers against the mean
foreach clock [all_clocks] {
  set name [get_name $clock]
  set sinks [tree_sinks $clock]
  foreach corner [dict keys $corners] {
    set times {}
    dict for {pin_name pin} $sinks {
      set time [arrival $pin $corner $name]
      if {$time ne ""} {
        dict set times $pin_name $time
      }
    }
    if {![dict size $times]} {
      verdict 0 "$name $corner: no register is reached"
      continue
    }
    set values [dict values $times]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    puts [format "clock %-8s %-5s %-5s registers %6d  insertion %6.1f to %6.1f ps, mean %6.1f, skew %5.1f ps" \
      $name $mode $corner [llength $values] $earliest $latest $mean [expr {$latest - $earliest}]]
    set worst 0.0
    set worst_pin ""
    set over 0
    set counted 0
    dict for {pin_name time} $times {
      if {![dict exists $port_registers $pin_name]} {
        continue
      }
      incr counted
      set off [expr {abs($time - $mean)}]
      if {$off > $port_register_window} {
        incr over
      }
      if {$off > $worst} {
        set worst $off
        set worst_pin $pin_name
      }
    }
    set macro_times {}
    foreach inst [instances_of $macro_masters] {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getName] ni $sram_clock_pins} {
          continue
        }
        set time [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $corner $name]
        if {$time ne ""} {
          lappend macro_times [expr {$time - $mean}]
        }
      }
    }
    if {[llength $macro_times]} {
      puts [format "clock %-8s %-5s %-5s SRAM clock pins %d, %.1f to %.1f ps from the mean" \
        $name $mode $corner [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] [tcl::mathfunc::max {*}$macro_times]]
    }
    dict incr reached $corner $counted
    if {$counted} {
      verdict [expr {$over == 0}] [format "%s %s %s: %d port registers, farthest %.1f ps from the mean (%s), %d over %s ps" \
        $name $mode $corner $counted $worst $worst_pin $over $port_register_window]
    }
  }
}

# A port register that no tree reaches, or whose arrival can't be read, would go unjudged.
foreach corner [dict keys $corners] {
  set count [expr {[dict exists $reached $corner] ? [dict get $reached $corner] : 0}]
  verdict [expr {$count == [dict size $port_registers]}] \
    "$mode $corner: $count of [dict size $port_registers] port registers have a clock arrival"
}

# slew at every pin of the tree, where the SDC limits it
proc tree_pins {clock} {
  set found {}
  set nets [get_nets -of_objects [$clock sources]]
  set seen {}
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [get_full_name $net]]} {
        continue
      }
      dict set seen [get_full_name $net] 1
      foreach pin [get_pins -of_objects $net] {
        dict set found [get_full_name $pin] $pin
        if {[get_property $pin direction] ne "input" || [get_property $pin is_register_clock]} {
          continue
        }
        foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
          if {[sta::is_clock $output]} {
            dict set found [get_full_name $output] $output
            lappend next [get_nets -of_objects $output]
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

if {![dict size $clock_slew_limits]} {
  puts "mode $mode: the SDC sets no set_max_transition -clock_path, so no tree slew is held to a limit here"
}
dict for {name limit} $clock_slew_limits {
  set pins [tree_pins [get_clocks $name]]
  foreach corner [dict keys $corners] {
    set worst 0.0
    set worst_pin ""
    set over 0
    set unread {}
    dict for {pin_name pin} $pins {
      with_output_to_variable text [list report_slews -corner $corner -digits 3 $pin]
      set pairs [regexp -all -inline {([\d.]+):([\d.]+)} $text]
      if {![llength $pairs]} {
        lappend unread $pin_name
        continue
      }
      set slew 0.0
      foreach {pair early late} $pairs {
        set slew [expr {max($slew, $early, $late)}]
      }
      if {$slew > $limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
      }
    }
    verdict [expr {$over == 0}] [format "%s %s %s: %d tree pins, largest slew %.1f ps (%s), %d over %s ps" \
      $name $mode $corner [dict size $pins] $worst $worst_pin $over $limit]
    verdict [expr {![llength $unread]}] "$name $mode $corner: slew read at [expr {[dict size $pins] - [llength $unread]}] of [dict size $pins] tree pins [lrange $unread 0 4]"
  }
}

if {$failures} {
  puts "check_clock: $failures failed"
  exit 1
}
puts "check_clock: all passed"
