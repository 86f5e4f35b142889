source [file join [file dirname [file normalize [info script]]] .. flow finish.tcl]

set database $::env(CHECK_DB)

load_corner_libraries
read_db $database
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# The keep-out is the south-east corner of the core, widened to the die edge on both sides.
lassign $keepout_size keepout_width keepout_height
set lx [expr {[$core xMax] - [dbu $keepout_width]}]
set ly [$die yMin]
set ux [$die xMax]
set uy [expr {[$core yMin] + [dbu $keepout_height]}]
puts [format "keep-out %.3f %.3f %.3f %.3f um" [um $lx] [um $ly] [um $ux] [um $uy]]

proc inside {xmin ymin xmax ymax} {
  global lx ly ux uy
  return [expr {$xmin < $ux && $xmax > $lx && $ymin < $uy && $ymax > $ly}]
}

set findings {}
proc found {kind text} {
  global findings
  dict lappend findings $kind $text
}

# cells and rows
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    found cell "[$inst getName] [[$inst getMaster] getName]"
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
    found row [$row getName]
  }
}

# signal and clock wires and their vias
set wired 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  set reach [$wire getBBox]
  if {$reach eq "NULL" || ![inside [$reach xMin] [$reach yMin] [$reach xMax] [$reach yMax]]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[inside [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
      set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
      found wire "[$net getName] $layer"
      break
    }
  }
}

# straps, rails and their vias
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set layer [expr {[$box isVia] ? "via" : [[$box getTechLayer] getName]}]
        found strap "[$net getName] $layer"
      }
    }
  }
}

# pins
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[inside [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        found pin [$bterm getName]
      }
    }
  }
}

if {$wired == 0} {
  puts "FAIL  $database holds no routed wire"
  exit 1
}
set failed 0
foreach kind {cell row wire strap pin} {
  if {[dict exists $findings $kind]} {
    set items [lsort -unique [dict get $findings $kind]]
    puts "FAIL  [llength $items] ${kind}s in the keep-out, such as: [join [lrange $items 0 4] {; }]"
    set failed 1
  } else {
    puts "pass  no $kind in the keep-out"
  }
}
exit $failed
