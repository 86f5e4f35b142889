# SRAM clock pins off the nets until the tree stands
# Left on, the tree builder balances the macros on a tree of their own and clocks them
# far ahead of the wrapper flops that launch into them.
set sram_clocks {}
foreach inst [instances_of $macro_masters] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getName] ni $sram_clock_pins} {
      continue
    }
    set launching {}
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if {$input_net eq "NULL" || [$input getIoType] ne "INPUT" || $input eq $iterm} {
        continue
      }
      foreach driver [$input_net getITerms] {
        set flop [$driver getInst]
        set clock_pin [$flop findITerm CLK]
        if {[$driver getIoType] eq "OUTPUT" && $clock_pin ne "NULL" && [$clock_pin getNet] eq $net} {
          dict set launching [$flop getName] $flop
        }
      }
    }
    if {![dict size $launching]} {
      foreach sink [$net getITerms] {
        if {[$sink getIoType] eq "INPUT" && ![[[$sink getInst] getMaster] isBlock]} {
          dict set launching [[$sink getInst] getName] [$sink getInst]
        }
      }
    }
    lappend sram_clocks [list $iterm [dict values $launching]]
    $iterm disconnect
  }
}
report_figure sram_clock_pins [llength $sram_clocks]

# clock trees; the slew aim holds on trunk nets too, not only at the registers
set_wire_rc -clock -layers $clock_wire_layers
set_max_transition -clock_path $clock_max_slew [all_clocks]
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_slew $clock_max_slew -max_skew $clock_max_skew {*}$clock_tree_options

proc tree_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set inst [$iterm getInst]
      if {[get_property [get_lib_cells -of_objects [get_cells [$inst getName]]] is_buffer]} {
        return $inst
      }
    }
  }
  return ""
}

# Each SRAM clock pin gets a copy of a tree buffer, on the net that feeds the leaf buffer of
# its nearest launching flop, or sram_clock_lead_levels further up. The macro then sees the
# flops' arrival or a stage ahead of it, which spares hold buffers on its inputs. The copy
# stands halfway between the buffer that it copies and the macro, which splits the wire
# between the two nets and keeps both edges sharp.
set sram_buffers 0
foreach entry $sram_clocks {
  lassign $entry iterm launching
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach flop $launching {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $flop
      set nearest_distance $distance
    }
  }
  set net [[$nearest findITerm CLK] getNet]
  set copy ""
  for {set level 0} {$level <= $sram_clock_lead_levels} {incr level} {
    set driver [tree_driver $net]
    if {$driver eq ""} {
      break
    }
    set copy [[$driver getMaster] getName]
    lassign [$driver getLocation] copy_x copy_y
    set net [[$driver findITerm A] getNet]
  }
  $iterm connect $net
  if {$copy ne ""} {
    set name sram_clock_[incr sram_buffers]
    insert_buffer -buffer_cell $copy -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -location [list [um [expr {($copy_x + $pin_x) / 2}]] [um [expr {($copy_y + $pin_y) / 2}]]] \
      -buffer_name $name -net_name ${name}_net
  }
}
report_figure sram_clock_buffers $sram_buffers
