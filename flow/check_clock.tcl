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
# The specification's bar for registers on port paths is counted from the mean clock arrival at all the
# clock's registers at each corner, the point that the port budgets count from. The SRAMs are left out
# of that mean. The spread round the port registers' own mean is printed as well.
set bar 30.0
set failures 0
proc register_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    lappend pins [get_full_name $pin]
  }
  return $pins
}
dict for {clock registers} [port_registers] {
  if {![llength $registers]} {
    puts "FAIL clock $clock: no port registers found"
    incr failures
    continue
  }
  set all [register_clock_pins $clock]
  if {[llength $all] < [llength $registers]} {
    puts "FAIL clock $clock: [llength $all] registers found, fewer than its [llength $registers] port registers"
    incr failures
    continue
  }
  foreach {corner min_max} {slow max fast min} {
    set arrivals [lmap pin $all { pin_arrival $pin $min_max }]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
    lassign [arrival_spread $registers $min_max] own low high own_off
    set off [expr {max($high - $mean, $mean - $low)}]
    set verdict [expr {$off <= $bar ? "PASS" : "FAIL"}]
    puts [format "%s clock %s %s: %d port registers at %.1f to %.1f ps, worst %.1f ps off the mean %.1f ps of all %d registers (bar %.0f); %.1f ps off their own mean %.1f ps" \
      $verdict $clock $corner [llength $registers] $low $high $off $mean [llength $all] $bar $own_off $own]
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
