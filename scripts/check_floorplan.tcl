set platform $::env(PLATFORM_DIR)
set setup [file join [file dirname [file normalize [info script]]] .. flow $::env(DESIGN) setup.tcl]
source $setup

# targets of the specification
set target_utilization 58.0
set utilization_tolerance 1.0
set keepout {30.0 30.0}
set aspect_range {1.52 1.68}
set stack {M1 M2 M3 M4 M5 M6 M7}
set pin_count 338
set channel_range {10.0 14.0}
set preview_span 70.0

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

proc load_def {path} {
  global platform macro_masters vt_flavors
  if {![file readable $path]} {
    error "cannot read $path"
  }
  set db [odb::dbDatabase_create]
  odb::read_lef $db $::env(TECH_LEF)
  foreach flavor $vt_flavors {
    odb::read_lef $db $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  foreach master $macro_masters {
    odb::read_lef $db $platform/lef/$master.lef
  }
  set chip [odb::read_def [$db getTech] $path]
  if {$chip eq "NULL"} {
    error "cannot read $path"
  }
  return [$chip getBlock]
}

proc um {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc overlaps {box lx ly ux uy} {
  return [expr {[$box xMin] < $ux && [$box xMax] > $lx && [$box yMin] < $uy && [$box yMax] > $ly}]
}

proc used_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set area [expr {$area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
  }
  return $area
}

# flow settings
verdict [expr {abs($core_utilization - $target_utilization / 100.0) < 1e-6}] "flow utilization setting $core_utilization"
verdict [expr {$routing_layers eq $stack}] "flow routing layers $routing_layers"
verdict [expr {[lindex [split $signal_layers -] end] eq "M7" && [lindex [split $clock_layers -] end] eq "M7"}] \
  "signal layers $signal_layers, clock layers $clock_layers"

# technology
set start [load_def $::env(START_DEF)]
set tech [[$start getDataBase] getTech]
set metals {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M\d+$} [$layer getName]]} {
    lappend metals [$layer getName]
  }
}
verdict [expr {$metals eq $stack}] "metal layers of the technology: $metals"

# utilization at the start, cells, taps and macros over the core less the keep-out
lassign $keepout keepout_width keepout_height
set core [$start getCoreArea]
set free [expr {[um $start [$core dx]] * [um $start [$core dy]] - $keepout_width * $keepout_height}]
set utilization [expr {100.0 * [used_area $start] / $free}]
verdict [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "start utilization %.2f%% (target %.0f%%)" $utilization $target_utilization]

# placed design
set block [load_def $::env(PLACED_DEF)]
set die [$block getDieArea]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set utilization [expr {100.0 * [used_area $block] / $free}]
puts [format "info  placed utilization %.2f%%" $utilization]

# spare cells, which the start does not hold, beside the start figure
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    incr spare_count
  }
}
if {$spare_count} {
  set start_utilization [expr {100.0 * [used_area $start] / $free}]
  puts [format "info  start utilization with %d spare cells (%.1f um2) %.2f%%" $spare_count $spare_area \
    [expr {$start_utilization + 100.0 * $spare_area / $free}]]
}

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "die %.3f x %.3f um, aspect %.3f" [um $block [$die dx]] [um $block [$die dy]] $aspect]

# keep-out at the south-east corner of the core, empty on every layer
set keepout_lx [expr {[$core xMax] - round($keepout_width * $dbu)}]
set keepout_uy [expr {[$core yMin] + round($keepout_height * $dbu)}]
set keepout_box [list $keepout_lx [$core yMin] [$core xMax] $keepout_uy]
set inside {}
foreach inst [$block getInsts] {
  if {[overlaps [$inst getBBox] {*}$keepout_box]} {
    lappend inside [$inst getName]
  }
}
verdict [expr {[llength $inside] == 0}] "no cell in the keep-out [lrange $inside 0 4]"
set inside 0
foreach row [$block getRows] {
  incr inside [overlaps [$row getBBox] {*}$keepout_box]
}
verdict [expr {$inside == 0}] "no row in the keep-out ($inside)"
set inside {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[overlaps $box {*}$keepout_box]} {
        lappend inside "[$net getName] [$box getTechLayer]"
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set wire_box [$wire getBBox]
    if {$wire_box ne "NULL" && [overlaps $wire_box {*}$keepout_box]} {
      lappend inside "[$net getName] wire"
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[overlaps $box {*}$keepout_box]} {
        lappend inside "pin [$bterm getName]"
      }
    }
  }
}
verdict [expr {[llength $inside] == 0}] "no wire, strap or pin in the keep-out [lrange $inside 0 4]"

set hard 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMin] <= $keepout_lx && [$box yMin] <= [$core yMin] \
      && [$box xMax] >= [$core xMax] && [$box yMax] >= $keepout_uy} {
    set hard 1
  }
}
verdict $hard "placement blockage over the keep-out"
set covered {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $keepout_lx && [$box yMin] <= [$core yMin] && [$box xMax] >= [$core xMax] && [$box yMax] >= $keepout_uy} {
    lappend covered [[$box getTechLayer] getName]
  }
}
verdict [expr {[lsort -unique $covered] eq [lsort $stack]}] "routing blockages over the keep-out on [lsort -unique $covered]"

# nothing above the stack
set above {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] ni $stack} {
        lappend above [$net getName]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $stack} {
        lappend above [$bterm getName]
      }
    }
  }
}
verdict [expr {[llength $above] == 0}] "no shape above M7 [lrange [lsort -unique $above] 0 4]"

# pins by edge
proc pin_place {block bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [$block getDieArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + [$box dx]} {
    set edge west
  } elseif {$x >= [$die xMax] - [$box dx]} {
    set edge east
  } elseif {$y <= [$die yMin] + [$box dy]} {
    set edge south
  } else {
    set edge north
  }
  return [list $edge [um $block $x] [um $block $y]]
}

set bterms {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend bterms $bterm
  }
}
verdict [expr {[llength $bterms] == $pin_count}] "[llength $bterms] pins"
set macro_row_bottom [um $block [$core yMax]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {fakeram7_256x256 fakeram_256x128}} {
    set macro_row_bottom [expr {min($macro_row_bottom, [um $block [[$inst getBBox] yMin]])}]
  }
}
set core_lx [um $block [$core xMin]]
set core_ly [um $block [$core yMin]]
set misplaced {}
set east_low 1e9
set east_high -1e9
foreach bterm $bterms {
  set name [$bterm getName]
  lassign [pin_place $block $bterm] edge x y
  switch -glob $name {
    s_axis_* { set wanted [expr {$edge eq "west"}] }
    m_axis_* {
      set wanted [expr {$edge eq "east" && $y - $core_ly >= $keepout_height && $y <= $macro_row_bottom}]
      set east_low [expr {min($east_low, $y - $core_ly)}]
      set east_high [expr {max($east_high, $y - $core_ly)}]
    }
    ring_in_* -
    ring_out_* { set wanted [expr {$edge eq "north" && $x < [um $block [$die xMax]] / 2}] }
    clk - ring_clk - rst_n - ring_rst_n - scan_* {
      set wanted [expr {$edge eq "south" && $x < [um $block $keepout_lx]}]
    }
    default { set wanted 0 }
  }
  if {!$wanted} {
    lappend misplaced "$name $edge [format %.2f,%.2f $x $y]"
  }
}
verdict [expr {[llength $misplaced] == 0}] "pins on their edges [lrange $misplaced 0 4]"
verdict [expr {$east_low >= $keepout_height && $east_high <= $macro_row_bottom - $core_ly \
  && $east_high - $east_low >= $preview_span}] \
  [format "preview pins from %.2f to %.2f um above the core's south edge" $east_low $east_high]

# macro row: pairs with mirrored left macro and a channel between the pin edges
set row {}
set lanes {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in {fakeram7_256x256 fakeram_256x128}} {
    lappend row [list [[$inst getBBox] xMin] $inst]
  } elseif {$master in {fakeram_256x64 fakeregfile_64x64}} {
    lappend lanes $inst
  }
}
set row [lmap item [lsort -integer -index 0 $row] {lindex $item 1}]
set order [lmap inst $row {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {u_pair(\d+)\.u_bank_(low|high)\.} $name -> pair side]} {
    set index [expr {$side eq "high" ? $pair + 2 : $pair}]
  } else {
    regexp {\[(\d+)\][^\[]*$} $name -> index
  }
  expr {[string match fakeram7* [[$inst getMaster] getName]] ? "E$index" : "B$index"}
}]
verdict [expr {$order eq {E0 E1 E2 E3 B0 B2 B1 B3}}] "macro row west to east: $order"
foreach {left right} $row {
  set channel [um $block [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
  verdict [expr {[$left getOrient] eq "MY" && [$right getOrient] eq "R0" \
    && $channel >= [lindex $channel_range 0] && $channel <= [lindex $channel_range 1]}] \
    [format "pair %s %s / %s %s, channel %.2f um" [$left getName] [$left getOrient] [$right getName] [$right getOrient] $channel]
  foreach inst [list $left $right] {
    verdict [expr {[$core yMax] - [[$inst getBBox] yMax] < 0.3 * $dbu}] "[$inst getName] flush with the north edge"
  }
}
foreach inst $lanes {
  set box [$inst getBBox]
  set ok [expr {[$inst getOrient] eq "R0" && [$box xMin] >= [$core xMin] && [$box xMax] <= $keepout_lx}]
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set ok [expr {$ok && [$box yMin] - [$core yMin] < 0.3 * $dbu}]
  }
  verdict $ok "[$inst getName] [$inst getOrient] at [format %.2f,%.2f [um $block [$box xMin]] [um $block [$box yMin]]]"
}

# scan twins; spare flops, which hold no function, are a class of their own
set plain {}
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Q} $master]} {
    if {[regexp {^spare_c\d+_dff\d$} [$inst getName]]} {
      incr spare_flops
    } else {
      lappend plain [$inst getName]
    }
  }
}
verdict [expr {[llength $plain] == 0}] "every flop without set or clear is a scan flop [lrange $plain 0 4]"
if {$spare_flops} {
  puts "info  spare flops, off the chains: $spare_flops"
}

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
