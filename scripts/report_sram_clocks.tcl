source [file join [file dirname [file normalize [info script]]] .. flow finish.tcl]

load_corner_libraries
read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# clock arrival midway between early and late, in ps
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
  if {![regexp {\(clk \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# register clock pins below a net, through buffers and inverters only
proc registers_below {net} {
  set count 0
  set nets [list $net]
  for {set level 0} {$level < 8 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$iterm getMTerm] eq [$master findMTerm CLK]} {
          incr count
          continue
        }
        set cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
          foreach output [$inst getITerms] {
            if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $count
}

# wrapper flops that launch into a macro
proc launching_flops {inst} {
  set flops {}
  foreach input [$inst getITerms] {
    set net [$input getNet]
    if {$net eq "NULL" || [$input getIoType] ne "INPUT" || [[$input getMTerm] getName] in $::sram_clock_pins} {
      continue
    }
    for {set level 0} {$level < 4} {incr level} {
      set driver [driver_of $net]
      if {$driver eq "NULL"} {
        break
      }
      set source [$driver getInst]
      set clock_pin [$source findITerm CLK]
      if {$clock_pin ne "NULL"} {
        dict set flops [$source getName] $clock_pin
        break
      }
      set cell [get_lib_cells -of_objects [get_cells [$source getName]]]
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
        break
      }
      set net [[$source findITerm A] getNet]
    }
  }
  return [dict values $flops]
}

# mean arrival at the flops of the tree
set tree_mean {}
foreach corner [dict keys $corners] {
  set times {}
  foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set time [arrival $pin $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  dict set tree_mean $corner [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "corner %-5s %d flop clock pins, mean arrival %.1f ps" $corner [llength $times] [dict get $tree_mean $corner]]
}

puts [format "%-52s %-5s %-22s %6s %6s  %s" pin corner "fed from" flops "pin ps" "launching flops ps"]
set pins 0
set on_tree 0
set offsets {}
foreach inst [instances_of $macro_masters] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni $sram_clock_pins} {
      continue
    }
    incr pins
    set name [plain_name $inst]/[[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      puts [format "%-52s not connected" $name]
      continue
    }

    # the pin's own buffer hangs on a net of the tree that also clocks flops
    set feed $net
    set driver [driver_of $net]
    if {$driver ne "NULL" && [string match sram_clock_* [[$driver getInst] getName]]} {
      set feed [[[$driver getInst] findITerm A] getNet]
    }
    set feed_driver [driver_of $feed]
    set feed_name [expr {$feed_driver eq "NULL" ? "port" : [[$feed_driver getInst] getName]}]
    set flops_below [registers_below $feed]

    # a pin straight on the port net has no tree at all
    if {$feed_driver ne "NULL" && $flops_below > 0} {
      incr on_tree
    }

    set launching [launching_flops $inst]
    foreach corner [dict keys $corners] {
      set sram_time [arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]] $corner]
      set flop_times {}
      foreach clock_pin $launching {
        set time [arrival [get_pins [[$clock_pin getInst] getName]/CLK] $corner]
        if {$time ne ""} {
          lappend flop_times $time
        }
      }
      if {$sram_time eq "" || ![llength $flop_times]} {
        puts [format "%-52s %-5s no arrival" $name $corner]
        continue
      }
      set flop_mean [expr {[tcl::mathop::+ {*}$flop_times] / [llength $flop_times]}]
      dict lappend offsets $corner [expr {$sram_time - $flop_mean}]
      puts [format "%-52s %-5s %-22s %6d %6.1f  %5.1f to %5.1f, mean %5.1f of %d, tree mean %5.1f" \
        $name $corner $feed_name $flops_below $sram_time \
        [tcl::mathfunc::min {*}$flop_times] [tcl::mathfunc::max {*}$flop_times] $flop_mean \
        [llength $flop_times] [dict get $tree_mean $corner]]
    }
  }
}

dict for {corner values} $offsets {
  puts [format "corner %-5s SRAM clock pin minus its launching flops: %.1f to %.1f ps" \
    $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
puts "SRAM clock pins $pins, on nets of the register tree $on_tree"
report_clock_skew -clock clk -digits 1
report_clock_latency -clock clk -digits 1
if {$pins == 0 || $on_tree != $pins} {
  exit 1
}
