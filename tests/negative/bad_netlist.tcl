#!/usr/bin/env tclsh
# usage: tclsh tests/negative/bad_netlist.tcl slvt|cut|swap IN.v OUT.v

lassign $argv mode source target

set channel [open $source r]
set lines [split [read $channel] \n]
close $channel

switch $mode {
    slvt {
        # every other RVT or LVT logic cell becomes SLVT
        set changed 0
        set seen 0
        set index 0
        foreach line $lines {
            if {[regexp {^(\s+\w+_ASAP7_75t_)(R|L)(\s+\S+\s*\()} $line -> head flavor tail]} {
                if {[incr seen] % 2 == 0} {
                    lset lines $index [regsub {^(\s+\w+_ASAP7_75t_)(R|L)(\s)} $line {\1SL\3}]
                    incr changed
                }
            }
            incr index
        }
        puts "bad_netlist: $changed of $seen RVT and LVT cells made SLVT"
    }
    cut {
        # the scan input of the middle scan flop tied low
        set flops {}
        set index 0
        foreach line $lines {
            if {[regexp {^\s+SDF[HL]\w+\s+(\S+)\s*\(} $line -> name]} {
                lappend flops [list $index $name]
            }
            incr index
        }
        if {![llength $flops]} {
            error "no scan flop in $source"
        }
        lassign [lindex $flops [expr {[llength $flops] / 2}]] index name
        while {![regsub {\.SI\([^()]*\)} [lindex $lines $index] {.SI(1'b0)} line]} {
            if {[regexp {\);\s*$} [lindex $lines $index]]} {
                error "no SI pin on $name"
            }
            incr index
        }
        lset lines $index $line
        puts "bad_netlist: SI of $name tied low"
    }
    swap {
        # The buffer of m_axis_tvalid becomes an inverter. A control output is known from
        # reset on, so the difference shows without a deep search, unlike a data output.
        set index [lsearch -regexp $lines {\.Y\(m_axis_tvalid\)}]
        while {$index >= 0 && ![regexp {^\s+\w+\s+\S+\s*\(} [lindex $lines $index]]} {
            incr index -1
        }
        if {$index < 0 || ![regexp {^(\s+)BUF\w+_ASAP7_75t_(\w+)(\s+)(\S+)(\s*\(.*)$} [lindex $lines $index] -> indent flavor space name rest]} {
            error "no buffer drives m_axis_tvalid in $source"
        }
        lset lines $index "${indent}INVx2_ASAP7_75t_$flavor$space$name$rest"
        puts "bad_netlist: $name, the buffer of m_axis_tvalid, made INVx2_ASAP7_75t_$flavor"
    }
    default {
        error "mode must be slvt, cut or swap"
    }
}

set channel [open $target w]
puts -nonewline $channel [join $lines \n]
close $channel
