# gatesyn script: gatesyn tools/synth.tcl out=DIR files=LIST lanes=N threads=N tech=DIR [effort=LEVEL]

set options {out build/synth files rtl/files.f lanes 5 threads 8 tech build/tech effort medium sdc constraints/func.sdc}
foreach word $argv {
    set at [string first = $word]
    dict set options [string range $word 0 $at-1] [string range $word $at+1 end]
}
foreach {key value} $options { set $key $value }
set top evenlode_rvd
set kit $env(FLOW_HOME)/platforms/asap7
file mkdir $out $out/stages $out/hints $out/reference $out/liberty_cache

set_thread_count $threads

# slow corner: logic in three flavours, flops and clock gates in RVT only, macros last
set cells {}
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend cells {*}[glob $kit/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
    }
}
lappend cells {*}[glob $kit/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
set macros {fakeram_256x64 fakeregfile_64x64 fakeram_256x128 fakeram7_256x256}
read_liberty -cache $out/liberty_cache {*}$cells
read_liberty -cache $out/liberty_cache {*}[lmap macro $macros {set macro $kit/lib/NLDM/$macro.lib}]

# Scan cells come in with the layout flow's swap, so no flop without a scan twin may be
# used. The reset synchronizers need the one flop with a clear, which stays allowed.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DHL* DLL* DFFHQx4* DFFLQx4*
              ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*}

# wires of the seven-layer stack
read_lef $tech/asap7_tech_7m.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef {*}[lmap macro $macros {set macro $kit/lef/$macro.lef}]
flow_source $tech/setRC_7m.tcl

# sources
set paths {}
set includes {}
set list [open $files r]
foreach line [split [read $list] \n] {
    regsub {(//|#).*$} $line {} line
    foreach word $line {
        if {[regexp {^\+incdir\+(.*)$} $word -> folder]} {
            lappend includes {*}[split [string trimright $folder +] +]
        } else {
            lappend paths $word
        }
    }
}
close $list
set read_options [list -top $top -parameter LANES=$lanes -ignore_assertions]
foreach folder $includes {
    lappend read_options -include $folder
}
read_rtl {*}$read_options {*}$paths
set_reset_inputs {rst_n ring_rst_n}

# Registers keep their names, polarity and count, so that sign-off's RTL check can pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Units stay apart in the names of the flat netlist, which the floorplan and the counts use.
set_keep_hierarchy -all -across

set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the mean clock arrival at the registers, so the depth of the
# clock tree must not be charged to the port paths.
set_clock_latency 0 [all_clocks]

synthesize -effort $effort -stages $out/stages

write_netlist -flat -paths $out/$top.v
set record [open $out/lanes.txt w]
puts $record $lanes
close $record
write_hints $out/hints
write_reference -findings $out/reference/$top.findings $out/reference/$top.v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage -flat > $out/cells.txt
report_memories > $out/memories.txt

# cells by unit, from the instance names of the netlist
set units {}
set netlist [open $out/$top.v r]
foreach line [split [read $netlist] \n] {
    if {![regexp {^  ([A-Za-z][A-Za-z0-9_]*) \\?(\S+)\s+\($} $line -> master name]} continue
    set unit top
    regexp {^([^.]+)\.} $name -> unit
    regsub {\[\d+\]$} $unit {} unit
    set kinds all
    if {[string match *_SL $master]} { lappend kinds slvt }
    if {[regexp {^(DFF|SDF)} $master]} { lappend kinds flops }
    if {[string match ICG* $master]} { lappend kinds gates }
    if {[string match fake* $master]} { lappend kinds macros }
    foreach kind $kinds {
        dict incr units "$unit $kind"
        dict incr units "total $kind"
    }
}
close $netlist

set report [open $out/counts.txt w]
puts $report [format "%-16s %8s %8s %6s %6s %8s %7s" unit cells flops gates macros slvt share]
set names [lsort -unique [lmap key [dict keys $units] {lindex $key 0}]]
foreach name [concat [lsearch -all -inline -not -exact $names total] total] {
    set counts {}
    foreach kind {all flops gates macros slvt} {
        lappend counts [expr {[dict exists $units "$name $kind"] ? [dict get $units "$name $kind"] : 0}]
    }
    lassign $counts all flops gates macro_count slvt
    puts $report [format "%-16s %8d %8d %6d %6d %8d %6.1f%%" $name $all $flops $gates $macro_count $slvt [expr {100.0 * $slvt / max($all, 1)}]]
}
close $report
