#!/usr/bin/env tclsh
# usage: tclsh tools/eqcheck_netlist.tcl IN.v OUT.v [PORT..]
# Writes a copy of a flat netlist for eqcheck: without the physical cells that have no
# Liberty (taps, fill, decap), and with the named output ports turned into plain wires.

lassign $argv source target
set ports [lrange $argv 2 end]

set channel [open $source r]
set text [read $channel]
close $channel

# physical cells
set kept {}
set dropping 0
set dropped 0
foreach line [split $text \n] {
    if {!$dropping && [regexp {^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(} $line]} {
        set dropping 1
        incr dropped
    }
    if {$dropping} {
        if {[regexp {\);\s*$} $line]} { set dropping 0 }
        continue
    }
    lappend kept $line
}
set text [join $kept \n]

# removed outputs
if {![regexp -indices {module\s+\S+\s*\([^;]*;} $text header]} {
    puts stderr "eqcheck_netlist: no module header in $source"
    exit 1
}
lassign $header first last
set ports_text [string range $text $first $last]
set body [string range $text $last+1 end]
foreach port $ports {
    if {![regsub "\\m$port\\M\\s*,?" $ports_text {} ports_text]} {
        puts stderr "eqcheck_netlist: $port is not a port of $source"
        exit 1
    }
    if {![regsub -line "^(\\s*)output(\\s+\[^;\]*\\m$port\\M\\s*;)" $body {\1wire\2} body]} {
        puts stderr "eqcheck_netlist: no output declaration of $port in $source"
        exit 1
    }
}
regsub {,\s*\)\s*;$} $ports_text ");" ports_text
set text [string range $text 0 $first-1]$ports_text$body

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "eqcheck_netlist: $target written, $dropped physical cells left out, ports removed: [join $ports]"
