#!/usr/bin/env tclsh
# usage: tclsh tests/negative/bad_rtl.tcl FILES.f OUT_DIR
# Writes a file list in OUT_DIR whose preview output stage holds m_tlast through reset.

lassign $argv list out
file mkdir $out

set channel [open rtl/rvd_axis_out.sv r]
set text [read $channel]
close $channel
if {![regsub -line {^(\s*)m_tlast <= 1'b0;} $text {\1m_tlast <= m_tlast;} text]} {
    error "no reset of m_tlast in rtl/rvd_axis_out.sv"
}
set channel [open $out/rvd_axis_out.sv w]
puts -nonewline $channel $text
close $channel

set channel [open $list r]
set files [read $channel]
close $channel
if {![regsub -line {^rtl/rvd_axis_out\.sv$} $files $out/rvd_axis_out.sv files]} {
    error "$list does not name rtl/rvd_axis_out.sv"
}
set channel [open $out/files.f w]
puts -nonewline $channel $files
close $channel
puts "bad_rtl: $out/files.f names a copy of rvd_axis_out.sv whose m_tlast keeps its value through reset"
