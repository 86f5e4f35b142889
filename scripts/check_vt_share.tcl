#!/usr/bin/env tclsh
# usage: tclsh scripts/check_vt_share.tcl ?-limit PERCENT? NETLIST.v|LAYOUT.def

set limit 32.0
set path {}
for {set at 0} {$at < [llength $argv]} {incr at} {
    set word [lindex $argv $at]
    if {$word eq "-limit"} {
        set limit [lindex $argv [incr at]]
    } else {
        set path $word
    }
}
if {$path eq {} || ![file isfile $path]} {
    puts "FAIL no netlist or DEF given, or it can't be read: '$path'"
    exit 1
}

set channel [open $path r]
set text [read $channel]
close $channel

# instance masters from DEF components or from a structural netlist
set masters {}
if {[string match *.def $path] || [string match *.def.gz $path]} {
    if {![regexp {\nCOMPONENTS\s+(\d+)\s*;(.*?)\nEND COMPONENTS} $text -> declared components]} {
        puts "FAIL $path has no COMPONENTS section"
        exit 1
    }
    foreach {match master} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} $components] {
        lappend masters $master
    }
    if {[llength $masters] != $declared} {
        puts "FAIL $path declares $declared components, [llength $masters] were read"
        exit 1
    }
} else {
    # the first pin may follow on the same line, as the router's netlists have it
    foreach {match master} [regexp -all -inline -line {^\s+([A-Za-z][A-Za-z0-9_]*)\s+\\?\S+\s*\(} $text] {
        lappend masters $master
    }
}

# Physical cells (taps, fill, decap) carry no logic and are left out of the count.
set counts {R 0 L 0 SL 0}
set physical 0
foreach master $masters {
    if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr physical
        continue
    }
    dict incr counts $flavour
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$cells == 0} {
    puts "FAIL $path holds no ASAP7 logic cells"
    exit 1
}

set share [expr {100.0 * [dict get $counts SL] / $cells}]
puts [format "%s: %d logic cells (RVT %d, LVT %d, SLVT %d), %d physical cells left out" \
    $path $cells [dict get $counts R] [dict get $counts L] [dict get $counts SL] $physical]
if {$share > $limit} {
    puts [format "FAIL SLVT share %.1f%% is above %.1f%%" $share $limit]
    exit 1
}
puts [format "pass: SLVT share %.1f%%, limit %.1f%%" $share $limit]
