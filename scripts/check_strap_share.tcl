source [file join [file dirname [file normalize [info script]]] .. flow finish.tcl]

set database $::env(CHECK_DB)
set layers {M6 M7}
set limit_pct [expr {100.0 * $strap_share_limit}]

load_corner_libraries
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set core [$block getCoreArea]

# A track counts as taken over the length where a wire of least width on it would break
# the least spacing to a strap. The share is taken length over all track length in the core.
proc strap_share {layer_name} {
  global block tech core
  set layer [$tech findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "$layer_name has no tracks"
  }
  if {$horizontal} {
    set tracks [$grid getGridY]
    set across_low [$core yMin]
    set across_high [$core yMax]
    set along_low [$core xMin]
    set along_high [$core xMax]
  } else {
    set tracks [$grid getGridX]
    set across_low [$core xMin]
    set across_high [$core xMax]
    set along_low [$core yMin]
    set along_high [$core yMax]
  }
  set reach [expr {[$layer getSpacing] + [$layer getWidth] / 2}]

  set straps {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getTechLayer] ne $layer} {
          continue
        }
        if {$horizontal} {
          lappend straps [list [expr {[$box yMin] - $reach}] [expr {[$box yMax] + $reach}] [$box xMin] [$box xMax]]
        } else {
          lappend straps [list [expr {[$box xMin] - $reach}] [expr {[$box xMax] + $reach}] [$box yMin] [$box yMax]]
        }
      }
    }
  }

  set total 0.0
  set taken 0.0
  set counted 0
  foreach track $tracks {
    if {$track < $across_low || $track > $across_high} {
      continue
    }
    incr counted
    set total [expr {$total + $along_high - $along_low}]
    set spans {}
    foreach strap $straps {
      lassign $strap low high start end
      if {$track > $low && $track < $high} {
        lappend spans [list [expr {max($start, $along_low)}] [expr {min($end, $along_high)}]]
      }
    }
    set reached $along_low
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span start end
      set start [expr {max($start, $reached)}]
      if {$end > $start} {
        set taken [expr {$taken + $end - $start}]
        set reached $end
      }
    }
  }
  return [list $counted [llength $straps] [expr {100.0 * $taken / $total}]]
}

set failures 0
foreach layer_name $layers {
  lassign [strap_share $layer_name] tracks straps share
  set line [format "%s: %d tracks, %d strap shapes, straps take %.1f%% of the track length (limit %.0f%%)" \
    $layer_name $tracks $straps $share $limit_pct]
  if {$straps == 0} {
    puts "FAIL  $line: no strap found"
    incr failures
  } elseif {$share > $limit_pct} {
    puts "FAIL  $line"
    incr failures
  } else {
    puts "pass  $line"
  }
}
if {$failures} {
  exit 1
}
