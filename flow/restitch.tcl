# the scan flop or port that drives a scan input, through buffers
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port $bterm]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan input [[$iterm getInst] getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "scan input [[$iterm getInst] getName] is driven through $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "scan input [[$iterm getInst] getName] is not connected"
}

# the flops of a chain from its scan input to its scan output
proc trace_chain {chain} {
  set block [ord::get_db_block]
  set output [$block findBTerm "scan_out\[$chain\]"]
  set net [$output getNet]
  # the last flop, through the port's buffers
  while {1} {
    set driver [$net getFirstOutput]
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} break
    set net [[$inst findITerm A] getNet]
  }
  set flops [list $inst]
  while {1} {
    lassign [scan_source [[lindex $flops 0] findITerm SI]] kind object
    if {$kind eq "port"} break
    set flops [linsert $flops 0 $object]
  }
  return $flops
}

proc serpentine {items band} {
  set keyed {}
  foreach item $items {
    lassign $item x y
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $item]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

# clock port that reaches a clock pin through the tree's buffers, inverters and clock gates
proc tree_clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# whether a flop is a synchronizer's first stage: its D comes, through buffers and inverters alone,
# from an input port or from a flop clocked from the other clock port
# The flow's repairs put buffers on such nets, so the driver next to D is often a buffer.
proc synchronizer_first_stage {flop} {
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
      return 0
    }
    return [expr {[tree_clock_port $clock] ne [tree_clock_port [$flop findITerm CLK]]}]
  }
  return 0
}

# a chain's last flop that is no synchronizer's first stage
# A chain whose scan output starts at a first stage times that output into an asynchronous capture,
# and signoff's crossings check fails it. The last flop then changes places with the flop of the
# chain nearest to it that is no first stage.
proc safe_chain_end {flops} {
  set last [lindex $flops end]
  if {![synchronizer_first_stage $last]} {
    return $flops
  }
  lassign [$last getLocation] lx ly
  set best -1
  set best_distance 1e18
  for {set i 1} {$i < [llength $flops] - 1} {incr i} {
    set inst [lindex $flops $i]
    if {[synchronizer_first_stage $inst]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $lx) + abs($y - $ly)}]
    if {$distance < $best_distance} {
      set best $i
      set best_distance $distance
    }
  }
  if {$best < 0} {
    error "chain ending at [$last getName]: every flop is a synchronizer's first stage"
  }
  puts "scan chain end: [$last getName] is a synchronizer's first stage; [[lindex $flops $best] getName] ends the chain"
  set flops [lreplace $flops end end [lindex $flops $best]]
  return [lreplace $flops $best $best $last]
}

# new order of one chain's flops, first and last kept
# Flops on one clock leaf net follow each other, so every link but one a leaf shares the whole clock
# path. Leaf groups go in 20 um bands from south to north, alternately west to east and back.
proc leaf_order {flops} {
  set units [[[ord::get_db_block] getTech] getDbUnitsPerMicron]
  set middle [lrange $flops 1 end-1]
  set groups {}
  foreach inst $middle {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf insts} $groups {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [$inst getLocation] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    lappend keyed [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}] $insts]
  }
  set order {}
  foreach group [serpentine $keyed [expr {20.0 * $units}]] {
    set members [lmap inst [lindex $group 2] { concat [$inst getLocation] [list $inst] }]
    foreach member [serpentine $members [expr {5.0 * $units}]] {
      lappend order [lindex $member 2]
    }
  }
  return [concat [list [lindex $flops 0]] $order [list [lindex $flops end]]]
}

# buffers that the new order leaves without loads
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 0
  set found 1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$out ne "NULL"} {
        odb::dbNet_destroy $out
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# hangs a chain's scan output path, the port or its first buffer, on another flop's output
proc move_scan_output {chain from to} {
  set load [[ord::get_db_block] findBTerm "scan_out\[$chain\]"]
  set net [$load getNet]
  while {[set inst [[$net getFirstOutput] getInst]] ne $from} {
    set load [$inst findITerm A]
    set net [$load getNet]
  }
  $load disconnect
  $load connect [[$to findITerm QN] getNet]
}

# an output buffer at each scan output port whose net also feeds logic
# The last flop's QN drives its functional loads and the port on one net, and signoff's electrical
# check wants a buffer or pad between every port and the logic (first full pass: all sixteen scan
# outputs). The buffer stands at the port; the detailed placement that follows legalizes it.
proc buffer_scan_outputs {chains cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set added 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set driver [$net getFirstOutput]
    if {[llength [$net getITerms]] == 1 && $driver ne "NULL"
        && [regexp {^BUF} [[[$driver getInst] getMaster] getName]]} continue
    set name scan_out_buffer_$chain
    set buffer [odb::dbInst_create $block $master $name]
    set port_net [odb::dbNet_create $block ${name}_net]
    $port disconnect
    $port connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set box [$port getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "scan outputs: $added port buffers added"
}

proc restitch_chains {chains} {
  set links 0
  set shared 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set old [trace_chain $chain]
    set new [leaf_order [safe_chain_end $old]]
    if {[lsort $old] ne [lsort $new]} {
      error "chain $chain: the new order does not hold the same flops"
    }
    if {[lindex $new end] ne [lindex $old end]} {
      move_scan_output $chain [lindex $old end] [lindex $new end]
    }
    for {set i 1} {$i < [llength $new]} {incr i} {
      set flop [lindex $new $i]
      set previous [lindex $new [expr {$i - 1}]]
      set si [$flop findITerm SI]
      set qn [[$previous findITerm QN] getNet]
      if {[$si getNet] ne $qn} {
        $si disconnect
        $si connect $qn
      }
      incr links
      if {[[$flop findITerm CLK] getNet] eq [[$previous findITerm CLK] getNet]} {
        incr shared
      }
    }
    puts "scan chain $chain: [llength $new] flops in leaf order"
  }
  set removed [remove_unloaded_buffers]
  puts "scan chains in leaf order: $shared of $links links share a clock leaf net; $removed buffers left without loads removed"
}
