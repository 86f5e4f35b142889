#!/usr/bin/env tclsh
# usage: tclsh tests/negative/bad_figures.tcl IN.figures OUT.figures

lassign $argv source target
set channel [open $source r]
set text [read $channel]
close $channel

# the final setup slack at the slow corner made negative
set count 0
foreach name {6_final_setup_wns_slow_ns 6_final_setup_tns_slow_ns} {
    incr count [regsub -line "^($name\\s+)\\S+" $text {\1-0.012} text]
}
if {$count != 2} {
    error "no final setup figures of the slow corner in $source"
}

set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "bad_figures: final setup WNS and TNS of the slow corner set to -0.012 ns"
