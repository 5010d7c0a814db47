# hold at the scan inputs, repaired in front of each SI pin alone
# The general repair puts a hold buffer on the driving register's net, where it also delays that
# register's functional loads; a scan input's own path matters only in mode shift, at 10 ns. Each
# pass puts in front of every SI pin short of the margin as many hold buffers as its shortfall
# needs at the delay that one buffer is taken to give, and the next pass uses the delay measured.
proc scan_hold_name {block} {
  while {1} {
    set name scan_hold_[incr ::scan_hold_serial]
    if {[$block findInst $name] eq "NULL" && [$block findNet ${name}_net] eq "NULL"} {
      return $name
    }
  }
}

proc repair_scan_hold {margin estimate} {
  set block [ord::get_db_block]
  set hold_cell [lindex [get_lib_cells */[lindex [read_list hold_buffers] 0]] 0]
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set pins {}
  foreach cell [get_cells -quiet -filter "ref_name =~ SDF*" *] {
    set pin [get_full_name $cell]/SI
    if {[[sta::sta_to_db_pin [get_pins $pin]] getNet] eq "NULL"} {
      error "scan input $pin is not connected"
    }
    lappend pins $pin
  }
  set step 12.0
  set total 0
  for {set pass 0} {$pass < 3} {incr pass} {
    set short {}
    foreach pin $pins {
      set slack [get_property [get_pins $pin] slack_min]
      if {$slack ne "INF" && $slack < $margin} {
        dict set short $pin [list $slack [expr {min(8, int(ceil(($margin - $slack) / $step)))}]]
      }
    }
    set added 0
    dict for {pin entry} $short {
      lassign $entry slack count
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set box [[$iterm getInst] getBBox]
      set location [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}]]
      for {set i 0} {$i < $count} {incr i} {
        # Names count on from those that earlier stages left in the database. The buffer goes in through
        # the resizer, which on global-route parasitics routes the new nets in an incremental session of
        # its own; so it must not run inside one opened by the script (see flow/grt.tcl).
        set name [scan_hold_name $block]
        insert_buffer -buffer_cell $hold_cell -load_pins [get_pins $pin] -location $location -buffer_name $name \
          -net_name ${name}_net
      }
      incr added $count
    }
    puts [format "scan input hold pass %d: %d SI pins under %.1f ps, %d buffers at %.1f ps each" \
      $pass [dict size $short] $margin $added $step]
    incr total $added
    if {!$added} break
    # On the global route the router follows the legalization's moves in a session of its own; the
    # buffers themselves go in through the resizer, which routes its new nets in its own session.
    if {$estimate eq "-global_routing"} {
      global_route -start_incremental
      detailed_placement -max_displacement {30 90}
      global_route -end_incremental -allow_congestion
    } else {
      detailed_placement -max_displacement {30 90}
    }
    if {$estimate ne ""} {
      estimate_parasitics $estimate
    }
    # delay a buffer, measured at the pins just buffered
    set gained 0.0
    set buffers 0
    dict for {pin entry} $short {
      lassign $entry slack count
      set now [get_property [get_pins $pin] slack_min]
      if {$now ne "INF"} {
        set gained [expr {$gained + $now - $slack}]
        incr buffers $count
      }
    }
    if {$buffers && $gained > 0} {
      set step [expr {max(4.0, $gained / $buffers)}]
    }
  }
  return $total
}
set ::scan_hold_serial 0

# hold repair from the hold buffer list
# ALLOW_SETUP 0 keeps the repair from breaking setup, for the pass after the second setup repair.
proc repair_hold {margin {estimate ""} {allow_setup 1}} {
  repair_scan_hold $margin $estimate
  set barred {}
  set dont_use [read_list dont_use]
  set hold_buffers [read_list hold_buffers]
  foreach cell [get_lib_cells */BUF*] {
    set name [get_name $cell]
    if {$name ni $hold_buffers && $name ni $dont_use && $name ni $barred} {
      lappend barred $name
    }
  }
  # Hold buffers stay off the nets from input ports to their input buffers. A buffer there delays
  # every path from the port, the setup-critical ones into clock-gate enables too; past the input
  # buffer it delays only the branch to the register that needs it.
  set port_nets {}
  foreach port [get_ports -filter "direction == input"] {
    if {[llength [get_clocks -quiet [get_full_name $port]]]} continue
    set net [get_nets -quiet [get_full_name $port]]
    if {![llength $net]} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 1 && [string match BUF* [get_property [get_cells -of_objects $loads] ref_name]]} {
      lappend port_nets $net
    }
  }
  set_dont_use $barred
  set_dont_touch $port_nets
  set allow [expr {$allow_setup ? {-allow_setup_violations} : {}}]
  repair_timing -hold -hold_margin $margin {*}$allow
  unset_dont_touch $port_nets
  unset_dont_use $barred
}

# setup repair, hold repair, then both again
# The hold repair may break setup and comes after the setup repair, so nothing sized its buffers again:
# after the clock tree of flow 0a6bb2b, setup repair had reached -63.4 ps and the hold repair's 4,932
# buffers took it to -152.5 ps, where a BUFx2 hold buffer drove the 30 loads of p2_req_valid. On that
# stage's database, a second setup repair took setup from -165.6 to -91.4 ps (TNS -45,483 to -5,069 ps)
# and left 80 endpoints short of hold (-17.8 ps), and a hold repair that may not break setup mended
# them with 68 buffers, at -91.3 ps.
proc repair_setup_and_hold {setup_margin hold_margin estimate max_passes} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $max_passes
  repair_hold $hold_margin $estimate
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes $max_passes
  repair_hold $hold_margin $estimate 0
}

# electrical repair that reaches the scan enable's nets too
# Both SDCs hold scan_en by case analysis, and the nets of its buffer tree were left with up to 1.3 ns
# of slew after routing (signoff's electrical check on the first full pass, limit 0.32 ns). Repair
# runs with scan_en free, and the functional SDC's case analysis is put back after it.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
}

# slew and capacitance misses, the scan enable's nets among them
proc report_electrical {file} {
  report_check_types -max_slew -max_capacitance -violators > $file
  set out [open $file r]
  set misses [regexp -all -line {VIOLATED} [read $out]]
  close $out
  puts "electrical: $misses slew or capacitance misses (report in [file tail $file])"
}
