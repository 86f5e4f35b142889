#!/usr/bin/env tclsh
# usage: tclsh tests/negative/bad_tech.tcl removed|changed KIT_DIR TECH_DIR OUT_DIR

lassign $argv mode kit tech out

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

file delete -force $out
file mkdir $out
foreach path [glob -directory $tech *] {
    file copy $path $out
}
set lef [read_text $out/asap7_tech_7m.lef]

switch $mode {
    removed {
        # V9 and Pad put back after M7, where the kit has them above M9
        set kit_lef [read_text $kit/lef/asap7_tech_1x_201209.lef]
        set blocks {}
        foreach layer {V9 Pad} {
            set first [string first "\nLAYER $layer\n" $kit_lef]
            set last [string first "\nEND $layer\n" $kit_lef $first]
            if {$first < 0 || $last < 0} {
                error "no LAYER $layer in the kit LEF"
            }
            append blocks [string range $kit_lef $first+1 [expr {$last + [string length "\nEND $layer\n"] - 1}]]
        }
        if {![regexp -indices {\nEND M7\s*\n} $lef at]} {
            error "no END M7 in $tech/asap7_tech_7m.lef"
        }
        set end [lindex $at 1]
        set lef [string range $lef 0 $end]$blocks[string range $lef $end+1 end]
        puts "bad_tech: LAYER V9 and LAYER Pad put back after M7"
    }
    changed {
        # one width of M3 changed
        set first [string first "\nLAYER M3\n" $lef]
        if {$first < 0 || ![regexp -indices -start $first {\n\s*WIDTH\s+([\d.]+)} $lef -> value]} {
            error "no WIDTH in LAYER M3 of $tech/asap7_tech_7m.lef"
        }
        set old [string range $lef {*}$value]
        set new [expr {$old * 2}]
        set lef [string replace $lef {*}$value $new]
        puts "bad_tech: M3 WIDTH $old changed to $new"
    }
    default {
        error "mode must be removed or changed"
    }
}
write_text $out/asap7_tech_7m.lef $lef
