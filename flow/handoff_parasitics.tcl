source [file join [file dirname [info script]] finish.tcl]
set_thread_count $::env(THREADS)

set corners [list [lindex $::env(HANDOFF_CORNERS) 0] [lindex $::env(HANDOFF_CORNERS) 0]]
load_corner_libraries
read_db $::env(FINAL_DB)

# The extraction rules hold one set of tables, so one extraction serves every corner. Each
# corner still gets a file of its own, as the chip's timing sessions read them by corner.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(HANDOFF_CORNERS) {
  write_spef $::env(HANDOFF_DIR)/${design}_$corner.spef
}
