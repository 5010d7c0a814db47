# Taps, fillers and decaps have no signal pin and no simulation model. They are removed from the
# database in memory, which is never written back, before the netlist is written.
proc write_logic_netlist {block file} {
  foreach inst [$block getInsts] {
    set signal 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      odb::dbInst_destroy $inst
    }
  }
  write_verilog $file
}
