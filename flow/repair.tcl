# hold repair from the hold buffer list
# Scan inputs are left out. Their misses come from skew between gated clock branches, up to 220 ps
# between neighbours on a chain, and buffering 9,581 scan inputs would not cure that. The exclusion
# holds only in this session while hold is repaired.
proc repair_hold {margin} {
  set barred {}
  set dont_use [read_list dont_use]
  set hold_buffers [read_list hold_buffers]
  foreach cell [get_lib_cells */BUF*] {
    set name [get_name $cell]
    if {$name ni $hold_buffers && $name ni $dont_use && $name ni $barred} {
      lappend barred $name
    }
  }
  set_dont_use $barred
  set scan_inputs [get_pins */SI]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  unset_path_exceptions -hold -to $scan_inputs
  unset_dont_use $barred
}
