# Liberty lists as the flow reads them at one corner
set flow_dir [file join [file dirname [file normalize [info script]]] .. flow $::env(DESIGN)]
source $flow_dir/setup.tcl
source $flow_dir/clock.tcl
set corner $::env(HANDOFF_CORNER)
set lib_dir $platform_dir/lib/NLDM

foreach vt [lmap flavor $vt_flavors {expr {$flavor eq "R" ? "RVT" : "${flavor}VT"}}] {
  dict for {part ending} $corner_library_parts {
    read_liberty $lib_dir/asap7sc7p5t_${part}_${vt}_${corner}_nldm_$ending
  }
}
foreach master $macro_masters {
  read_liberty $lib_dir/$master.lib
}

read_verilog $::env(HANDOFF_NETLIST)
link_design $design
read_spef $::env(HANDOFF_SPEF)
read_sdc $::env(HANDOFF_SDC)

check_setup -verbose
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
