source [file join [file dirname [info script]] finish.tcl]
set_thread_count $::env(THREADS)

# one corner a session, since with several loaded the model takes the slow delays at every corner
set corner $::env(HANDOFF_CORNER)
set corners [list $corner $corner]
load_corner_libraries
read_db $::env(FINAL_DB)
read_spef $::env(HANDOFF_DIR)/${design}_$corner.spef
read_sdc $::env(MODEL_SDC)

report_figure model_${corner}_setup_worst_ns [format %.3f [expr {[worst_slack -max] / 1000.0}]]
report_figure model_${corner}_hold_worst_ns [format %.3f [expr {[worst_slack -min] / 1000.0}]]
write_timing_model -library_name ${design}_$::env(HANDOFF_MODE)_$corner -cell_name $design $::env(HANDOFF_LIBERTY)

# the model must time the clocks and both sides of the ports
set stream [open $::env(HANDOFF_LIBERTY)]
set text [read $stream]
close $stream
foreach {label pattern} {
  "clock pins" {clock\s*:\s*true}
  "setup arcs" {timing_type\s*:\s*"?setup_rising}
  "hold arcs" {timing_type\s*:\s*"?hold_rising}
  "clock-to-output arcs" {timing_type\s*:\s*"?rising_edge}
} {
  set count [regexp -all $pattern $text]
  report_figure "model_${corner}_[string map {" " _ - _} $label]" $count
  if {$count == 0} {
    error "the timing model has no $label"
  }
}
