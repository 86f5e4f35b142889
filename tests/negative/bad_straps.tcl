read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set shift [expr {round($::env(STRAP_SHIFT_UM) * [$block getDbUnitsPerMicron])}]

# every M6 strap doubled, the copy moved across by half the strap pitch
set added 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {![llength $boxes]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  foreach box $boxes {
    lassign $box xmin ymin xmax ymax
    if {[$layer getDirection] eq "HORIZONTAL"} {
      odb::dbSBox_create $swire $layer $xmin [expr {$ymin + $shift}] $xmax [expr {$ymax + $shift}] STRIPE
    } else {
      odb::dbSBox_create $swire $layer [expr {$xmin + $shift}] $ymin [expr {$xmax + $shift}] $ymax STRIPE
    }
    incr added
  }
}
if {!$added} {
  error "no M6 strap found in $::env(GOOD_DB)"
}

write_db $::env(BAD_DB)
puts "bad_straps: $added M6 straps added, $::env(STRAP_SHIFT_UM) um beside the others"
