set ::trim_serial 0

# clock pins of a clock's flip-flops
proc clock_register_pins {clock_name} {
  set pins {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} continue
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# clock pins of the gates whose branches reach a clock's registers
proc clock_gate_pins {clock_name} {
  set registers {}
  foreach pin [clock_register_pins $clock_name] {
    dict set registers $pin 1
  }
  set pins {}
  foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    set pin [get_full_name $gate]/CLK
    foreach load [gate_branch_pins $pin] {
      if {[dict exists $registers $load]} {
        lappend pins $pin
        break
      }
    }
  }
  return $pins
}

# clock pins that a gate's output reaches through clock buffers
proc gate_branch_pins {gate_pin} {
  set gate [get_full_name [get_cells -of_objects [get_pins $gate_pin]]]
  set found {}
  set waiting [list $gate/GCLK]
  while {[llength $waiting]} {
    set waiting [lassign $waiting driver]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $driver]] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend waiting [get_full_name $cell]/Y
      } else {
        lappend found [get_full_name $load]
      }
    }
  }
  return $found
}

# latest arrival on a gate's branch, or on a register's own clock pin
proc branch_arrival {pin} {
  if {[dict exists $::gate_branches $pin]} {
    return [tcl::mathfunc::max {*}[lmap load [dict get $::gate_branches $pin] { pin_arrival $load max }]]
  }
  return [pin_arrival $pin max]
}

proc percentile {values fraction} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {min([llength $sorted] - 1, int($fraction * [llength $sorted]))}]]
}

# chain of buffers in front of some loads of one net
# The database is edited directly, because insert_buffer estimated the parasitics of the whole clock
# network again after each buffer and took minutes a buffer on this block.
proc insert_chain {load_pins count cell tag} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set iterms [lmap pin $load_pins { sta::sta_to_db_pin [get_pins $pin] }]
  set net [[lindex $iterms 0] getNet]
  set x 0
  set y 0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    incr x [$box xMin]
    incr y [$box yMin]
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set buffers {}
  for {set i 0} {$i < $count} {incr i} {
    incr ::trim_serial
    set name trim_${tag}_$::trim_serial
    set inst [odb::dbInst_create $block $master $name]
    set out [odb::dbNet_create $block ${name}_net]
    $out setSigType CLOCK
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend buffers $inst
    set net $out
  }
  return $buffers
}

# one pass over the early pins, grouped by leaf net and buffer count
# A chain serves only pins within `span` um of each other. Grouped by net alone, one BUFx4 at the
# centroid of a gated leaf drove 8 registers over 270 um (175 ps of clock slew at TT, routed).
proc trim_pass {pins target tolerance buffer_delay cell tag fanout span rounding} {
  set groups {}
  set before {}
  foreach pin $pins {
    set arrival [branch_arrival $pin]
    set lag [expr {$target - $arrival}]
    if {$lag <= $tolerance} continue
    set count [expr {$rounding eq "down" ? int($lag / $buffer_delay) : int(round($lag / $buffer_delay))}]
    if {$count < 1} continue
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set box [[$iterm getInst] getBBox]
    dict lappend groups [list [[$iterm getNet] getName] $count] [list $pin [$box xMin] [$box yMin]]
    dict set before $pin [list $arrival $count]
  }
  # all arrivals are read before the first insertion, so timing is not updated in between
  set added 0
  dict for {key group} $groups {
    lassign $key net count
    foreach part [bisect $group $fanout x [expr {round($span * $::trim_units)}]] {
      incr added [llength [insert_chain [lmap item $part { lindex $item 0 }] $count $cell $tag]]
    }
  }
  return [list $added $before]
}

# delay a buffer, measured over the pins of the last pass: arrival gained over buffers added
proc measured_buffer_delay {before buffer_delay} {
  set gained 0.0
  set buffers 0
  dict for {pin entry} $before {
    lassign $entry arrival count
    set gained [expr {$gained + [branch_arrival $pin] - $arrival}]
    incr buffers $count
  }
  if {$buffers && $gained > 0} {
    return [expr {max(10.0, $gained / $buffers)}]
  }
  return $buffer_delay
}

# Early registers are delayed towards a percentile of the first arrivals, and port registers towards
# the same target with no tolerance, since their budgets count from the mean arrival. The first pass
# assumes more delay a buffer than one gives and rounds down, so it falls short rather than
# overshoots; later passes use the delay measured.
proc trim_clock {clock_name fraction tolerance port_registers cell fanout span} {
  set ::trim_units [[ord::get_db_tech] getDbUnitsPerMicron]
  set pins [clock_register_pins $clock_name]
  set port_pins [lmap register $port_registers { clock_pin $register }]
  set target [percentile [lmap pin $pins { pin_arrival $pin max }] $fraction]
  set port_target $target
  set total 0
  # Gated branches first. A gate whose latest register is early gets a chain in front of its own
  # clock pin, so that its whole branch moves later and its enable has the same time more to settle;
  # the branch's registers then need no chains of their own. The chain stops short of the target
  # (rounded down), and the passes on the registers below make up the rest.
  set ::gate_branches {}
  foreach pin [clock_gate_pins $clock_name] {
    set loads [gate_branch_pins $pin]
    if {[llength $loads]} {
      dict set ::gate_branches $pin $loads
    }
  }
  set gate_pins [dict keys $::gate_branches]
  set buffer_delay 40.0
  for {set pass 0} {$pass < 2} {incr pass} {
    lassign [trim_pass $gate_pins $target $tolerance $buffer_delay $cell ${clock_name}_gate $fanout $span \
      down] added before
    puts [format "clock trim %s gates pass %d: target %.1f ps, %d of %d gates, %d buffers, %.1f ps a buffer assumed" \
      $clock_name $pass $target [dict size $before] [llength $gate_pins] $added $buffer_delay]
    incr total $added
    if {!$added} break
    detailed_placement -max_displacement {30 90}
    estimate_parasitics -placement
    set buffer_delay [measured_buffer_delay $before $buffer_delay]
  }
  set ::gate_branches {}
  set buffer_delay 40.0
  for {set pass 0} {$pass < 3} {incr pass} {
    set rounding [expr {$pass ? "nearest" : "down"}]
    lassign [trim_pass $pins $target $tolerance $buffer_delay $cell $clock_name $fanout $span \
      $rounding] added before
    if {$added} {
      detailed_placement -max_displacement {30 90}
      estimate_parasitics -placement
    }
    lassign [trim_pass $port_pins $port_target 0.0 $buffer_delay $cell ${clock_name}_port $fanout $span \
      $rounding] port_added port_before
    set added [expr {$added + $port_added}]
    set before [dict merge $before $port_before]
    puts [format "clock trim %s pass %d: target %.1f ps, port target %.1f ps, %d buffers, %.1f ps a buffer assumed" \
      $clock_name $pass $target $port_target $added $buffer_delay]
    incr total $added
    if {!$added} break
    detailed_placement -max_displacement {30 90}
    estimate_parasitics -placement
    set buffer_delay [measured_buffer_delay $before $buffer_delay]
  }
  return $total
}

# Clock nets whose slowest register clock pin exceeds `bound` ps at the slow corner get a buffer for
# each group of their register loads, at most `fanout` pins within `span` um, at the group's
# centroid. The tree builder leaves a few long nets behind: gated leaves of small gates whose sinks
# lie far apart, and a register hung on an upper tree net 190 um from its branch. With KIND gates, the
# pins judged are the clock gates' clock inputs, which all_registers leaves out (a clock gate is no
# edge-triggered register): the larger gates that size_clock_gates picks load their input nets more.
proc split_slow_clock_nets {bound span fanout cell tag {kind registers}} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set total 0
  for {set pass 0} {$pass < 2} {incr pass} {
    set nets {}
    if {$kind eq "gates"} {
      set judged [lmap gate [get_cells -quiet -filter "ref_name =~ ICG*" *] { get_pins [get_full_name $gate]/CLK }]
    } else {
      set judged [all_registers -edge_triggered -clock_pins]
    }
    foreach pin $judged {
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $bound} continue
      set iterm [sta::sta_to_db_pin $pin]
      set box [[$iterm getInst] getBBox]
      dict lappend nets [[$iterm getNet] getName] [list [get_full_name $pin] [$box xMin] [$box yMin]]
    }
    set added 0
    dict for {net pins} $nets {
      # every register load of the net, not only the slow ones, so that they stay level
      set loads {}
      set sta_net [get_nets -of_objects [get_pins [lindex $pins 0 0]]]
      foreach load [get_pins -of_objects $sta_net -filter "direction == input"] {
        if {[string match BUF* [get_property [get_cells -of_objects $load] ref_name]]} continue
        set box [[[sta::sta_to_db_pin $load] getInst] getBBox]
        lappend loads [list [get_full_name $load] [$box xMin] [$box yMin]]
      }
      foreach part [bisect $loads $fanout x [expr {round($span * $units)}]] {
        incr added [llength [insert_chain [lmap item $part { lindex $item 0 }] 1 $cell $tag]]
      }
    }
    puts [format "clock split %s pass %d: %d nets over %.1f ps, %d buffers" $kind $pass [dict size $nets] $bound $added]
    incr total $added
    if {!$added} break
    detailed_placement -max_displacement {30 90}
    estimate_parasitics -placement
  }
  return $total
}

# Clock gates sized for the wire that they drive
# Synthesis maps every clock gate to ICGx1 of the regular vt, and the tree builder puts the gate's branch
# buffer by its registers, so a gate placed by its enable logic drives that buffer over a long wire. On the
# closing run's tree (flow 739ad32) 102 of the 300 gates had more than 40 ps of slew at their output at the
# slow corner on placement parasitics, 39 over 200 ps, and the split above takes register loads only. A gate
# whose output slew exceeds BOUND ps at the slow corner takes the smallest clock gate of the clock buffers'
# vt that brings it under BOUND, or the largest if none does. The flow keeps clock gates out of the
# resizer's reach (they are on the don't-use list), so they are sized here alone.
proc size_clock_gates {bound} {
  set vt [first_vt_tag]
  set candidates {}
  foreach cell [get_lib_cells */ICG*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {[lsearch -exact -index 0 $candidates $name] >= 0} continue
    lappend candidates [list $name [[[ord::get_db] findMaster $name] getArea]]
  }
  set candidates [lmap item [lsort -integer -index 1 $candidates] { lindex $item 0 }]
  if {![llength $candidates]} {
    error "size_clock_gates: no clock gate of vt $vt"
  }
  set sized 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set pin [get_pins $name/GCLK]
    set before [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$before <= $bound} continue
    set old [[$inst getMaster] getName]
    set slew $before
    foreach candidate $candidates {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$candidate] 0]
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew <= $bound} break
    }
    puts [format "clock gate %s: %s -> %s, output slew %.1f -> %.1f ps" $name $old $candidate $before $slew]
    incr sized
  }
  return $sized
}
