source [file join [file dirname [info script]] util.tcl]
set_thread_count $::env(THREADS)

load_libraries
read_db $::env(FINAL_DB)
set block [ord::get_db_block]
set raw $results/${design}_raw.lef
write_abstract_lef -bloat_occupied_layers $raw

# the keep-out as the floorplan drew it, widened to the die edge on the south and east
lassign $keepout_size keepout_width keepout_height
set core [$block getCoreArea]
set die [$block getDieArea]
set keepout [list [expr {[$core xMax] - [dbu $keepout_width]}] [$die yMin] \
  [$die xMax] [expr {[$core yMin] + [dbu $keepout_height]}]]
puts [format "keep-out %.3f %.3f %.3f %.3f um" {*}[lmap value $keepout {um $value}]]

# parts of a rectangle, in database units, that lie outside the keep-out
proc outside_keepout {box} {
  global keepout
  lassign $box lx ly ux uy
  lassign $keepout klx kly kux kuy
  if {$lx >= $kux || $ux <= $klx || $ly >= $kuy || $uy <= $kly} {
    return [list $box]
  }
  set parts {}
  set middle_lx [expr {max($lx, $klx)}]
  set middle_ux [expr {min($ux, $kux)}]
  foreach part [list \
    [list $lx $ly $klx $uy] \
    [list $kux $ly $ux $uy] \
    [list $middle_lx $ly $middle_ux $kly] \
    [list $middle_lx $kuy $middle_ux $uy]] {
    lassign $part plx ply pux puy
    if {$plx < $pux && $ply < $puy} {
      lappend parts $part
    }
  }
  return $parts
}

# The writer blocks every occupied layer over the whole die, the keep-out included. Each
# obstruction is cut around the keep-out, so that the chip can place its monitor there.
set stream [open $raw]
set lines [split [read $stream] \n]
close $stream
set kept {}
set inside_obs 0
set cut 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set inside_obs 1
  } elseif {$inside_obs && [regexp {^\s*END\s*$} $line]} {
    set inside_obs 0
  }
  if {!$inside_obs} {
    lappend kept $line
    continue
  }
  if {[regexp {^\s*POLYGON\s} $line]} {
    error "the abstract has an obstruction polygon, which the keep-out cut does not handle: $line"
  }
  if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent lx ly ux uy]} {
    lappend kept $line
    continue
  }
  set box [lmap value [list $lx $ly $ux $uy] {dbu $value}]
  set parts [outside_keepout $box]
  if {$parts ne [list $box]} {
    incr cut
  }
  foreach part $parts {
    lappend kept [format "%sRECT  %.3f %.3f %.3f %.3f ;" $indent {*}[lmap value $part {um $value}]]
  }
}
report_figure abstract_obstructions_cut $cut

set stream [open $::env(ABSTRACT) w]
puts -nonewline $stream [join $kept \n]
close $stream
