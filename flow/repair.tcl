# hold repair from the hold buffer list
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
  repair_timing -hold -hold_margin $margin -allow_setup_violations
  unset_dont_use $barred
}
