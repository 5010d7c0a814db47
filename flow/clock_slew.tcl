# Clock slew at the clock pins, repaired in each ECO round on the extracted parasitics (flow/eco.tcl)
# The specification holds every register's clock pin to 60 ps of slew at the typical corner (signoff's
# clocks check for ASAP7). The resizer leaves clock nets alone, and the tree stage judges its nets on an
# estimate of their wires; on the closing runs 94 and 98 clock pins were over once routed
# (runs/closing-sized.rst, runs/closing-skew.rst). On the tree stage's database of flow 509ea9a, read on
# placement parasitics at the typical corner, most pins over 50 ps hung on long leaf wires of BUFx12, the largest
# clock buffer: clknet_5_11__leaf_clk reached 13 loads up to 139 um away at 167.2 ps, and the SRAM clock
# branches reached their pins at up to 415.0 ps. A larger driver cannot mend a wire's own resistance.
#
# The repair has two steps, each on the extracted parasitics:
# - a clock net whose register or SRAM clock pins see more than BOUND ps at the slow corner gets a larger
#   driver of its own kind (a clock buffer of the tree's list, or a clock gate of the clock buffers' vt), the
#   smallest that brings its loads under BOUND, or else the one that gives the least slew, as long as the net
#   in front of the new cell stays under BOUND or no worse than it was;
# - the pins still over BOUND get a repeater: the smallest clock buffer of the list that keeps them 10 ps under
#   BOUND, at the centre of the pins, one for each group of at most 12 pins within 40 um of each other, which
#   then drives a short wire; the long wire ends at the repeater's input, which no clock pin check reads.
#   The pins' new arrival is read at the next extraction; the round's useful skew and repairs that follow see
#   it only as an estimate without the new wires.
# The round legalizes the new and resized cells and routes their nets again.

# worst slew at the slow corner over the input pins of a net, in ps
proc clock_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set slew [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    if {$slew ne "INF"} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# larger sizes of a clock driver's kind, smallest first, or nothing for a cell of another kind
proc clock_driver_sizes {master} {
  if {[string match ICG* $master]} {
    set pattern */ICG*_ASAP7_75t_[first_vt_tag]
  } elseif {$master in [read_list clock_buffers]} {
    set pattern {}
    foreach name [read_list clock_buffers] {
      lappend pattern */$name
    }
  } else {
    return {}
  }
  set sizes {}
  set own [[[ord::get_db] findMaster $master] getArea]
  foreach cell [get_lib_cells $pattern] {
    set name [get_name $cell]
    if {[lsearch -exact -index 0 $sizes $name] >= 0} continue
    set area [[[ord::get_db] findMaster $name] getArea]
    if {$area > $own} {
      lappend sizes [list $name $area]
    }
  }
  return [lmap item [lsort -integer -index 1 $sizes] { lindex $item 0 }]
}

# clock nets that reach register and SRAM clock pins, and those pins
proc clock_leaf_nets {clock_name} {
  set nets {}
  set pins [clock_register_pins $clock_name]
  foreach cell [get_cells -quiet -hierarchical *u_memory] {
    lappend pins [get_full_name $cell]/clk
  }
  foreach pin $pins {
    set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  return [dict values $nets]
}

# register and SRAM clock pins of a clock over BOUND ps at the slow corner
proc clock_pins_over {clock_name bound} {
  set pins [clock_register_pins $clock_name]
  foreach cell [get_cells -quiet -hierarchical *u_memory] {
    lappend pins [get_full_name $cell]/clk
  }
  set over {}
  foreach pin $pins {
    set slew [get_property [get_pins $pin] slew_max]
    if {$slew ne "INF" && $slew > $bound} {
      lappend over $pin
    }
  }
  return $over
}

# The chains of flow/trim.tcl are named by a serial that starts again in each session, so a second ECO round
# would name a repeater as the first round did (on the fourth closing build the second round
# stopped on it). The serial skips names that the database already holds; in the first round it skips none.
proc clock_serial_skip {tag count} {
  set block [ord::get_db_block]
  while {1} {
    set taken 0
    for {set i 1} {$i <= $count} {incr i} {
      set name trim_${tag}_[expr {$::trim_serial + $i}]
      if {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
        set taken 1
        break
      }
    }
    if {!$taken} return
    incr ::trim_serial
  }
}

# one repeater in front of some clock pins of one net (flow/trim.tcl), moved to the centre of the pins
# themselves, since an SRAM's clock pin lies far from its origin
proc clock_repeater {pins cell} {
  set iterms [lmap pin $pins { sta::sta_to_db_pin [get_pins $pin] }]
  set net [[lindex $iterms 0] getNet]
  clock_serial_skip clock_repeater 1
  set inst [lindex [insert_chain $pins 1 $cell clock_repeater] 0]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [$iterm getBBox]
    incr x [$box xCenter]
    incr y [$box yCenter]
  }
  $inst setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
  return [list $inst $net [[$inst findITerm Y] getNet]]
}

# Returns the names of the nets whose loads or drivers changed; writes one line a net over BOUND to REPORT.
proc repair_clock_slew {clock_name bound report} {
  set lines {}
  set resized {}
  foreach net [clock_leaf_nets $clock_name] {
    set before [clock_net_slew $net]
    if {$before <= $bound} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      lappend lines [format "%s: %.1f ps, no driver" [$net getName] $before]
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set old [[$inst getMaster] getName]
    set sizes [clock_driver_sizes $old]
    if {![llength $sizes]} {
      lappend lines [format "%s: %.1f ps, driver %s (%s) has no larger clock size" [$net getName] $before $name $old]
      continue
    }
    # the net in front of the driver, whose slew a larger input must not spoil
    set input_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set input_net [$iterm getNet]
      }
    }
    set input_before [expr {$input_net eq "NULL" ? 0.0 : [clock_net_slew $input_net]}]
    set best $old
    set best_slew $before
    foreach size $sizes {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$size] 0]
      set slew [clock_net_slew $net]
      set input_slew [expr {$input_net eq "NULL" ? 0.0 : [clock_net_slew $input_net]}]
      if {$input_slew > max($bound, $input_before)} continue
      if {$slew < $best_slew} {
        set best $size
        set best_slew $slew
      }
      if {$slew <= $bound} break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$best] 0]
    if {$best ne $old} {
      lappend resized $name
    }
    lappend lines [format "%s: %.1f -> %.1f ps, driver %s %s -> %s" [$net getName] $before $best_slew $name $old $best]
  }
  # repeaters for the pins still over, read before the first one goes in
  set cell [lindex [read_list clock_buffers] 0]
  set groups {}
  foreach pin [clock_pins_over $clock_name $bound] {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set box [$iterm getBBox]
    dict lappend groups [[$iterm getNet] getName] [list $pin [$box xCenter] [$box yCenter]]
    lappend lines [format "%s: %.1f ps after sizing, on %s" $pin [get_property [get_pins $pin] slew_max] [[$iterm getNet] getName]]
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set repeaters 0
  set nets {}
  set placed {}
  dict for {net group} $groups {
    foreach part [bisect $group 12 x [expr {round(40.0 * $units)}]] {
      set pins [lmap item $part { lindex $item 0 }]
      set before [tcl::mathfunc::max {*}[lmap pin $pins { pin_arrival $pin max }]]
      lassign [clock_repeater $pins $cell] inst in_net out_net
      # the smallest clock buffer that keeps its pins 10 ps under BOUND before their new wire: an SRAM's clock
      # pin took 59.8 ps from a BUFx4 at the slow corner
      foreach size [read_list clock_buffers] {
        replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$size] 0]
        if {[tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]] <= $bound - 10.0} break
      }
      lappend placed [list $inst $pins $before $net]
      dict set nets [$in_net getName] 1
      dict set nets [$out_net getName] 1
      incr repeaters
    }
  }
  # No delay buffers give back an arrival that a repeater seems to bring forward: the arrival after it is read
  # without the long wire, which the extraction no longer ties to the repeater's input. On the fourth closing
  # build's first round the repeater of u_slice_0.u_subbank_2's SRAM read 594.2 -> 426.8 ps at the slow corner
  # and took six delay buffers, and the round's extraction put the SRAM at 745.3 ps, 75.0 ps after its
  # registers: the repeater itself had moved it about 7 ps later.
  foreach entry $placed {
    lassign $entry inst pins before net
    set after [tcl::mathfunc::max {*}[lmap pin $pins { pin_arrival $pin max }]]
    lappend lines [format "%s: %s in front of %d pins of %s, latest arrival %.1f ps at the slow corner (%.1f ps without the wire)" \
      [$inst getName] [[$inst getMaster] getName] [llength $pins] $net $before $after]
  }
  # an estimate only: the new nets have no wires yet, and the round's next extraction reads them
  set left [clock_pins_over $clock_name $bound]
  lappend lines [format "after the repair, as estimated without the new wires: %d pins over %.1f ps" [llength $left] $bound]
  foreach pin $left {
    lappend lines [format "  %s: %.1f ps" $pin [get_property [get_pins $pin] slew_max]]
  }
  set out [open $report w]
  puts $out [format "# clock nets over %.1f ps of slew at the slow corner, and their drivers" $bound]
  puts $out [join $lines \n]
  close $out
  puts [format "clock slew %s: %d drivers resized, %d repeaters in front of %d pins over %.1f ps" \
    $clock_name [llength $resized] $repeaters [llength [concat {*}[dict values $groups]]] $bound]
  return [dict keys $nets]
}
