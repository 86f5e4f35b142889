#!/usr/bin/env tclsh
# usage: tclsh scripts/seven_layer.tcl ?KIT_DIR? ?OUT_DIR?

set kit $env(FLOW_HOME)/platforms/asap7
set out build/tech
if {[llength $argv] > 0} { set kit [lindex $argv 0] }
if {[llength $argv] > 1} { set out [lindex $argv 1] }
# V9 and Pad lie only above M9. Left in, V9 follows M7 in the layer order as a cut with no
# via to define it, and the router's checker stops on it (DRT-0233).
set removed {M8 M9 V7 V8 V9 Pad}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_text {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc names_removed {line} {
    foreach word [regexp -all -inline {[A-Za-z][A-Za-z0-9]*} $line] {
        if {$word in $::removed} { return 1 }
    }
    return 0
}

proc keep_lines {text} {
    set kept {}
    foreach line [split $text \n] {
        if {![names_removed $line]} { lappend kept $line }
    }
    return [join $kept \n]
}

# technology LEF
proc cut_lef {text} {
    set kept {}
    set block {}
    set name {}
    set dropping 0
    foreach line [split $text \n] {
        if {$name eq {}} {
            if {$dropping && [string trim $line] eq {}} continue
            set dropping 0
            if {[regexp {^(LAYER|VIA|VIARULE|NONDEFAULTRULE)\s+(\S+)} $line -> kind name]} {
                set block [list $line]
                continue
            }
            lappend kept $line
            continue
        }
        lappend block $line
        if {![regexp "^END\\s+$name\\s*\$" $line]} continue
        set dropping [expr {$kind eq "LAYER" && $name in $::removed}]
        foreach {match layer} [regexp -all -inline -line {^\s+LAYER\s+(\S+)\s*;} [join $block \n]] {
            if {$layer in $::removed} { set dropping 1 }
        }
        if {!$dropping} { lappend kept {*}$block }
        set name {}
    }
    return [join $kept \n]
}

# Extraction rules number their tables by routing level, and OpenRCX reads them in a fixed
# order for the layer count that they give. Tables of the removed levels go, and the levels
# above them are numbered down, so that the count and the order fit the seven-layer LEF.
proc cut_rules {text levels} {
    set count 0
    regexp -line {^LayerCount\s+(\d+)} $text -> count
    set renumber {0 0}
    set next 0
    for {set level 1} {$level <= $count} {incr level} {
        if {$level ni $levels} { dict set renumber $level [incr next] }
    }
    set kept {}
    set dropping 0
    foreach line [split $text \n] {
        if {[regexp {^LayerCount\s+\d+} $line]} {
            regsub {\d+} $line $next line
        } elseif {[regexp {^Metal\s} $line]} {
            set dropping 0
            foreach number [regexp -all -inline {\d+} $line] {
                if {$number in $levels} { set dropping 1 }
            }
            if {!$dropping} {
                set words {}
                foreach word $line {
                    lappend words [expr {[string is digit -strict $word] ? [dict get $renumber $word] : $word}]
                }
                set line [join $words " "]
            }
        } elseif {[regexp {^END DensityModel} $line]} {
            set dropping 0
        }
        if {!$dropping} { lappend kept $line }
    }
    return [join $kept \n]
}

# routing levels of the removed metals, counted as the LEF counts them
proc routing_levels {lef} {
    set level 0
    set found {}
    foreach {match name} [regexp -all -inline -line {^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING} $lef] {
        incr level
        if {$name in $::removed} { lappend found $level }
    }
    return $found
}

# GDS layer numbers of the removed layers, from the KLayout layer map
proc gds_layers {lyt} {
    set found {}
    foreach {match name number} [regexp -all -inline {'([A-Za-z0-9]+)(?:\.[A-Z]+)? : (\d+)/\d+'} $lyt] {
        if {$name in $::removed && $number ni $found} { lappend found $number }
    }
    return $found
}

# KLayout technology, which names the derived layer properties and LEF
proc cut_lyt {text} {
    regexp {<lefdef>.*?<layer-map>(layer_map\([^<]*\))</layer-map>} $text -> map
    set entries {}
    foreach entry [regexp -all -inline {'[^']*'} $map] {
        if {![names_removed [lindex [split [string trim $entry '] .] 0]]} { lappend entries $entry }
    }
    set text [string map [list $map "layer_map([join $entries {;}])"] $text]
    set kept {}
    foreach line [split $text \n] {
        if {[regexp {<(connection|symbols)>} $line] && [names_removed $line]} continue
        lappend kept $line
    }
    set text [join $kept \n]
    regsub {<layer-properties_file>[^<]*</layer-properties_file>} $text {<layer-properties_file>asap7_7m.lyp</layer-properties_file>} text
    regsub {<lef-files>[^<]*</lef-files>} $text {<lef-files>asap7_tech_7m.lef</lef-files>} text
    return $text
}

# KLayout layer properties
proc cut_lyp {text numbers} {
    set kept {}
    set block {}
    set inside 0
    foreach line [split $text \n] {
        if {!$inside && [string trim $line] eq "<properties>"} {
            set inside 1
            set block [list $line]
            continue
        }
        if {!$inside} {
            lappend kept $line
            continue
        }
        lappend block $line
        if {[string trim $line] ne "</properties>"} continue
        set inside 0
        if {[regexp {<source>(\d+)/} [join $block \n] -> number] && $number in $numbers} continue
        lappend kept {*}$block
    }
    return [join $kept \n]
}

file mkdir $out

set lef [read_text $kit/lef/asap7_tech_1x_201209.lef]
set levels [routing_levels $lef]
if {[llength $levels] != 3} { error "expected M8, M9 and Pad among the routing layers, found levels {$levels}" }
write_text $out/asap7_tech_7m.lef [cut_lef $lef]

write_text $out/rcx_patterns_7m.rules [cut_rules [read_text $kit/rcx_patterns.rules] $levels]
write_text $out/setRC_7m.tcl [keep_lines [read_text $kit/setRC.tcl]]
write_text $out/fastroute_7m.tcl [keep_lines [read_text $kit/fastroute.tcl]]
write_text $out/make_tracks_7m.tcl [keep_lines [read_text $kit/openRoad/make_tracks.tcl]]

set lyt [read_text $kit/KLayout/asap7.lyt]
set numbers [gds_layers $lyt]
if {[llength $numbers] != 5} { error "expected five GDS layers for $removed in the layer map (Pad has none), found {$numbers}" }
write_text $out/asap7_7m.lyt [cut_lyt $lyt]
write_text $out/asap7_7m.lyp [cut_lyp [read_text $kit/KLayout/asap7.lyp] $numbers]

foreach map [glob -nocomplain -directory $kit -tails *.map KLayout/*.map] {
    write_text $out/[file rootname [file tail $map]]_7m.map [keep_lines [read_text $kit/$map]]
}

puts "seven-layer technology in $out: routing levels $levels and GDS layers $numbers removed"
