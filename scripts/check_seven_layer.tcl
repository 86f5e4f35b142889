#!/usr/bin/env tclsh
# usage: tclsh scripts/check_seven_layer.tcl ?KIT_DIR? ?TECH_DIR?

set kit $env(FLOW_HOME)/platforms/asap7
set tech build/tech
if {[llength $argv] > 0} { set kit [lindex $argv 0] }
if {[llength $argv] > 1} { set tech [lindex $argv 1] }
set removed {M8 M9 V7 V8 V9 Pad}
set faults 0

proc fault {text} {
    puts "FAIL $text"
    incr ::faults
}

proc read_text {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fault "$path is missing or empty"
        return {}
    }
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc token_hit {text} {
    regexp {(?:^|[^A-Za-z0-9_])(M8|M9|V7|V8|V9|Pad)(?:[^A-Za-z0-9_]|$)} $text
}

# units begin at lines that match the header pattern; an empty pattern makes each line a unit
proc units {text header} {
    set found {}
    set unit {}
    foreach line [split $text \n] {
        if {$header eq {} || [regexp $header $line]} {
            if {[llength $unit]} { lappend found [join $unit \n] }
            set unit {}
        }
        lappend unit $line
    }
    lappend found [join $unit \n]
    return $found
}

# The derived units must be the kit's in order, with only removed-layer units left out. A
# transform, where given, maps a kit unit to the form that the derived file must have.
proc compare {name kit_text tech_text header test {transform {}}} {
    set kit_units [units $kit_text $header]
    set tech_units [units $tech_text $header]
    set expected {}
    foreach unit $kit_units {
        if {[{*}$test $unit]} {
            lappend expected "\0removed [llength $expected]"
        } elseif {$transform ne {}} {
            lappend expected [{*}$transform $unit]
        } else {
            lappend expected $unit
        }
    }
    set at 0
    set dropped 0
    set last [llength $tech_units]
    for {set index 0} {$index <= $last} {incr index} {
        set unit [lindex $tech_units $index]
        set next [expr {$index == $last ? [llength $kit_units] : [lsearch -exact -start $at $expected $unit]}]
        if {$next < 0} {
            fault "$name: changed or added: [string range [lindex [split $unit \n] 0] 0 80]"
            return
        }
        foreach gone [lrange $kit_units $at [expr {$next - 1}]] {
            if {[string trim $gone] eq {}} continue
            if {![{*}$test $gone]} {
                fault "$name: dropped a unit about kept layers: [string range [lindex [split $gone \n] 0] 0 80]"
            }
            incr dropped
        }
        set at [expr {$next + 1}]
    }
    if {$transform eq {}} {
        foreach unit $tech_units {
            if {[{*}$test $unit]} {
                fault "$name: still names a removed layer: [string range [lindex [split $unit \n] 0] 0 80]"
            }
        }
    }
    puts "$name: [llength $tech_units] units kept, $dropped removed"
}

proc level_hit {levels unit} {
    set header [lindex [split $unit \n] 0]
    if {![regexp {^Metal\s} $header]} { return 0 }
    foreach number [regexp -all -inline {\d+} $header] {
        if {$number in $levels} { return 1 }
    }
    return 0
}

# levels above the removed ones are numbered down, and the layer count drops with them
proc renumber {levels count unit} {
    set map {0 0}
    set next 0
    for {set level 1} {$level <= $count} {incr level} {
        if {$level ni $levels} { dict set map $level [incr next] }
    }
    set lines [split $unit \n]
    set first [lindex $lines 0]
    if {[regexp {^LayerCount\s+\d+} $first]} {
        regsub {\d+} $first $next first
    } elseif {[regexp {^Metal\s} $first] && ![level_hit $levels $unit]} {
        set first [join [lmap word $first {expr {[string is digit -strict $word] ? [dict get $map $word] : $word}}] " "]
    }
    return [join [lreplace $lines 0 0 $first] \n]
}

proc source_hit {numbers unit} {
    expr {[regexp {<source>(\d+)/} $unit -> number] && $number in $numbers}
}

# removed layers by routing level and by GDS layer number
set kit_lef [read_text $kit/lef/asap7_tech_1x_201209.lef]
set levels {}
set level 0
foreach {match name} [regexp -all -inline -line {^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING} $kit_lef] {
    incr level
    if {$name in $removed} { lappend levels $level }
}
if {[llength $levels] != 3} { fault "kit LEF: found routing levels {$levels} for M8, M9 and Pad" }

set kit_lyt [read_text $kit/KLayout/asap7.lyt]
set numbers {}
foreach {match name number} [regexp -all -inline {'(M8|M9|V7|V8|V9)[.A-Z]* : (\d+)/} $kit_lyt] {
    if {$number ni $numbers} { lappend numbers $number }
}
if {[llength $numbers] != 5} { fault "kit layer map: found GDS layers {$numbers} for the five removed layers that have one (Pad has none)" }

compare asap7_tech_7m.lef $kit_lef [read_text $tech/asap7_tech_7m.lef] \
    {^(LAYER|VIA|VIARULE|NONDEFAULTRULE|SITE|MACRO|UNITS|PROPERTYDEFINITIONS|END LIBRARY|#)} token_hit
set kit_rules [read_text $kit/rcx_patterns.rules]
set tech_rules [read_text $tech/rcx_patterns_7m.rules]
set count 0
regexp -line {^LayerCount\s+(\d+)} $kit_rules -> count
compare rcx_patterns_7m.rules $kit_rules $tech_rules {^(Metal\s|LayerCount|DensityRate|END DensityModel)} \
    [list level_hit $levels] [list renumber $levels $count]
set seven [expr {$count - [llength $levels]}]
if {![regexp -line "^LayerCount $seven\$" $tech_rules]} { fault "rcx_patterns_7m.rules: layer count is not $seven" }
foreach {match number} [regexp -all -inline -line {^Metal\s+(\d+)} $tech_rules] {
    if {$number > $seven} { fault "rcx_patterns_7m.rules: table of level $number, above the $seven levels"; break }
}
compare setRC_7m.tcl [read_text $kit/setRC.tcl] [read_text $tech/setRC_7m.tcl] {} token_hit
compare fastroute_7m.tcl [read_text $kit/fastroute.tcl] [read_text $tech/fastroute_7m.tcl] {} token_hit
compare make_tracks_7m.tcl [read_text $kit/openRoad/make_tracks.tcl] [read_text $tech/make_tracks_7m.tcl] {} token_hit
compare asap7_7m.lyp [read_text $kit/KLayout/asap7.lyp] [read_text $tech/asap7_7m.lyp] \
    {^\s*<properties>\s*$} [list source_hit $numbers]

# the layer map loses its removed entries, and the file references name the derived files
set tech_lyt [read_text $tech/asap7_7m.lyt]
set pattern {<lefdef>.*?<layer-map>layer_map\(([^<]*)\)</layer-map>}
if {[regexp $pattern $kit_lyt -> kit_map] && [regexp $pattern $tech_lyt -> tech_map]} {
    set expected {}
    foreach entry [split $kit_map ";"] {
        if {![token_hit $entry] && ![regexp " : ([join $numbers |])/" $entry]} { lappend expected $entry }
    }
    if {[split $tech_map ";"] ne $expected} { fault "asap7_7m.lyt: layer map is not the kit's less the removed layers" }
    set kit_lyt [string map [list $kit_map {}] $kit_lyt]
    set tech_lyt [string map [list $tech_map {}] $tech_lyt]
} else {
    fault "asap7_7m.lyt: no LEF/DEF layer map"
}
foreach {element derived} {layer-properties_file asap7_7m.lyp lef-files asap7_tech_7m.lef} {
    set pattern "<$element>(\[^<\]*)</$element>"
    if {![regexp $pattern $tech_lyt -> value] || $value ne $derived} { fault "asap7_7m.lyt: $element should name $derived" }
    regsub $pattern $tech_lyt "<$element/>" tech_lyt
    regsub $pattern $kit_lyt "<$element/>" kit_lyt
}
compare asap7_7m.lyt $kit_lyt $tech_lyt {} token_hit

foreach map [glob -nocomplain -directory $kit -tails *.map KLayout/*.map] {
    set name [file rootname [file tail $map]]_7m.map
    compare $name [read_text $kit/$map] [read_text $tech/$name] {} token_hit
}

if {$faults} {
    puts "seven-layer check: $faults faults"
    exit 1
}
puts "seven-layer check: pass"
