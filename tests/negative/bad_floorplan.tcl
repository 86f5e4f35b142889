#!/usr/bin/env tclsh
# usage: tclsh tests/negative/bad_floorplan.tcl IN.def OUT.def

lassign $argv source target
set channel [open $source r]
set text [read $channel]
close $channel

# every x1 scan flop grown to x4, about 5% more cell area
set count [regsub -all {( SDF[HL])x1(_ASAP7_75t_\w+ )} $text {\1x4\2} text]
if {$count == 0} {
    error "no x1 scan flop in $source"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "bad_floorplan: $count x1 scan flops grown to x4"
