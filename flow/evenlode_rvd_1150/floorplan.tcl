# The 1.15 GHz speed grade: the macro row, lanes and regions of release 1.0.
source [file join [file dirname [file normalize [info script]]] .. evenlode_rvd floorplan.tcl]

# The pin placer orders pins by their connections, which the grade's own netlist changes, so
# every signal pin is put back where the release that the grade replaces has it.
set stream [open $pins_from_def]
set text [read $stream]
close $stream
if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != [$block getDbUnitsPerMicron]} {
  error "$pins_from_def: no UNITS line or other units than the database's"
}
if {![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pin_section]} {
  error "$pins_from_def: no PINS section"
}
set restored 0
foreach record [split $pin_section ";"] {
  if {![regexp {^\s*-\s+(\S+)} $record -> name]} {
    continue
  }
  if {[regexp {\+ USE (POWER|GROUND)} $record]} {
    continue
  }
  if {[regexp -all {\+ PORT} $record] > 1 || [regexp -all {\+ LAYER} $record] != 1} {
    error "$pins_from_def: pin $name has other than one port and one shape"
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $record -> layer x1 y1 x2 y2] ||
      ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) N\s*$} $record -> status x y]} {
    error "$pins_from_def: pin $name is not a placed shape in orientation N"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "$pins_from_def: pin $name is not a port of the design"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [[ord::get_db_tech] findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] \
    [expr {$x + $x2}] [expr {$y + $y2}]
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
  incr restored
}
set signal_ports [llength [lsearch -all -inline -not -regexp [lmap bterm [$block getBTerms] {$bterm getSigType}] {POWER|GROUND}]]
if {$restored != $signal_ports} {
  error "$restored pins taken from $pins_from_def, but the design has $signal_ports signal ports"
}
report_figure pins_from_def $restored
