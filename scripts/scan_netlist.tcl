read_db $::env(DB)

# taps and fill have no model
foreach inst [[ord::get_db_block] getInsts] {
  set signals 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals == 0} {
    odb::dbInst_destroy $inst
  }
}

write_verilog $::env(NETLIST)
