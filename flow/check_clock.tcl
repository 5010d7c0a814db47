source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
set ::clock_tree_built 1
load_design $::env(ODB)

# extracted parasitics if given, else placement estimates
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(SPEF)
  }
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
# the specification's bar for registers on port paths, from their mean arrival at each corner
set bar 30.0
set failures 0
dict for {clock registers} [port_registers] {
  if {![llength $registers]} {
    puts "FAIL clock $clock: no port registers found"
    incr failures
    continue
  }
  foreach {corner min_max} {slow max fast min} {
    lassign [arrival_spread $registers $min_max] mean low high off
    set verdict [expr {$off <= $bar ? "PASS" : "FAIL"}]
    puts [format "%s clock %s %s: %d port registers, insertion %.1f ps (mean), %.1f to %.1f ps, worst %.1f ps off the mean (bar %.0f)" \
      $verdict $clock $corner [llength $registers] $mean $low $high $off $bar]
    if {$verdict eq "FAIL"} {
      incr failures
    }
  }
}
if {$failures} {
  puts "CLOCK FAIL: $failures misses"
  exit 1
}
puts "CLOCK PASS"
exit 0
