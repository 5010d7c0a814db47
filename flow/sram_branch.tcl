# target leads of the SRAM clock over its registers
# With a branch wire of about 60 ps at both corners, the FF lead comes to about half the SS lead less 20 ps,
# so 90 ps at SS is what gives 30 ps at FF (at 60 ps, 17 of 20 SRAMs fell short of 25 ps at FF).
set sram_lead 90.0
set sram_fast_lead 30.0

# delay buffers of an SRAM clock branch, with their delays at SS and FF before the first measurement
set sram_chain_cell [lindex [read_list clock_buffers] 0]
set sram_chain_limit 8
set sram_chain_delay {24.0 13.0}

# at global route, the most that a candidate net's nearest pin may lie nearer to or farther from the SRAM's
# clock pin than the branch's buffer does, in um
# The pick estimates a lead with the branch delay measured where the branch stands, and a move also moves
# the branch buffer and its wire. At global route the pick keeps the number of delay buffers, so it cannot
# mend a wrong move in its second pass: on the tree of flow a937f2d it put u_slice_3.u_subbank_3 286.7 ps
# ahead of its registers at SS. Within this window the measured delay still holds.
set sram_pick_window 20.0

# nets of the clock tree below a root, without the SRAMs' own branches, whose nets a pick destroys
proc tree_nets {root_name} {
  set nets {}
  set waiting [list [$::block findNet $root_name]]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net]
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [regexp {_clk(buf|dly_[0-9]+)$} [$inst getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return [lrange $nets 1 end]
}

proc pin_location {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# distance in um from a point to the nearest pin of a net
proc net_distance {net x y} {
  set distance 1e9
  foreach iterm [$net getITerms] {
    lassign [pin_location $iterm] px py
    set distance [expr {min($distance, (abs($px - $x) + abs($py - $y)) / double([[ord::get_db_tech] getDbUnitsPerMicron]))}]
  }
  return $distance
}

# a net's pin nearest a point, other than those of an SRAM's own branch
proc nearest_iterm {net sram x y} {
  set best_distance 1e18
  set best ""
  foreach iterm [$net getITerms] {
    if {[string match ${sram}_clk* [[$iterm getInst] getName]]} continue
    lassign [pin_location $iterm] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $iterm
    }
  }
  return $best
}

# location of that pin
proc nearest_pin {net sram x y} {
  set iterm [nearest_iterm $net $sram $x $y]
  if {$iterm eq ""} {
    return [list $x $y]
  }
  return [pin_location $iterm]
}

# the tree net and the number of delay buffers after it that best give the SRAM its leads at both
# corners; a lead short of its target costs 2 ps for each ps, one beyond it 1 ps, a net costs 1 ps for
# every 3 um between it and the SRAM's clock pin, and a delay buffer 1 ps
# The branch's wire of up to 90 um to a clock pin at the far end of a north row SRAM takes about 60 ps
# at both corners, while the tree's own delays at FF are about half those at SS. Most tree nets near
# an SRAM are therefore either too early at SS or too late at FF, and delay buffers from an early net
# move the two leads in the tree's own proportion.
proc pick_tree_net {nets sram slow_registers fast_registers slow_delay fast_delay window x y counts} {
  lassign $::sram_chain_delay chain_slow chain_fast
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set best ""
  set best_count 0
  set best_cost 1e9
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [regexp {_clk(buf|dly_[0-9]+)$} [[$driver getInst] getName]]} continue
    # The arrival is taken at the pin where the branch would start, not at the driver: on a long tree net,
    # such as one that carries a re-hung leaf (flow/rehang.tcl), the wire to that pin took up to 100 ps,
    # and four SRAMs picked from such nets came out after their registers at both corners.
    set iterm [nearest_iterm $net "" $x $y]
    if {$iterm eq ""} {
      set iterm $driver
    }
    # WINDOW is empty or {distance of the branch buffer from the clock pin, most change}.
    if {[llength $window]} {
      lassign $window start_distance most
      lassign [nearest_pin $net $sram $x $y] px py
      if {abs((abs($px - $x) + abs($py - $y)) / $units - $start_distance) > $most} continue
    }
    set pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slow_lead [expr {$slow_registers - [pin_arrival $pin max] - $slow_delay}]
    set fast_lead [expr {$fast_registers - [pin_arrival $pin min] - $fast_delay}]
    set distance [expr {[net_distance $net $x $y] / 3.0}]
    foreach count $counts {
      set cost [expr {[lead_cost [expr {$slow_lead - $count * $chain_slow}] $::sram_lead] \
        + [lead_cost [expr {$fast_lead - $count * $chain_fast}] $::sram_fast_lead] + $distance + $count}]
      if {$cost < $best_cost} {
        set best $net
        set best_count $count
        set best_cost $cost
      }
    }
  }
  if {$best eq "" && [llength $window]} {
    return [pick_tree_net $nets $sram $slow_registers $fast_registers $slow_delay $fast_delay {} $x $y $counts]
  }
  return [list $best $best_count]
}

proc lead_cost {lead target} {
  return [expr {$lead < $target ? 2.0 * ($target - $lead) : $lead - $target}]
}

proc branch_chain_length {name} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst ${name}_clkdly_[expr {$count + 1}]] ne "NULL"} {
    incr count
  }
  return $count
}

# delay buffers between the tree net and the branch buffer, at the tree net's pin nearest the SRAM
# A chain of the same length is moved and hung on the new net, without new nets.
proc set_branch_chain {name buffer source_net count x y} {
  set block [ord::get_db_block]
  if {$count == [branch_chain_length $name]} {
    set first [expr {$count ? [$block findInst ${name}_clkdly_1] : $buffer}]
    set input [$first findITerm A]
    if {[$input getNet] ne $source_net} {
      $input disconnect
      $input connect $source_net
    }
    for {set index 1} {$index <= $count} {incr index} {
      set inst [$block findInst ${name}_clkdly_$index]
      $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    }
    return
  }
  set input [$buffer findITerm A]
  $input disconnect
  for {set index 1} {[set inst [$block findInst ${name}_clkdly_$index]] ne "NULL"} {incr index} {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  set master [[ord::get_db] findMaster $::sram_chain_cell]
  set net $source_net
  for {set index 1} {$index <= $count} {incr index} {
    set inst [odb::dbInst_create $block $master ${name}_clkdly_$index]
    set out [odb::dbNet_create $block ${name}_clkdly_${index}_net]
    $out setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    set net $out
  }
  $input connect $net
}

# one pick of every SRAM's tree net and delay buffers for the branch delays of the last pass, then the
# branch delays that the pick gives at the current parasitics (SOURCE is placement or global_routing)
# On global-route parasitics the number of delay buffers stays as the tree left it, because new nets
# need a global route of their own, and the incremental router stopped on congestion (GRT-0116).
proc pick_sram_branches {branches source} {
  set block [ord::get_db_block]
  set width [[[lindex [dict get $branches [lindex [dict keys $branches] 0]] 0] getMaster] getWidth]
  dict for {name branch} $branches {
    lassign $branch buffer tree slow_delay fast_delay start_distance
    set registers [sram_fanin_registers $name]
    set slow_registers [mean_register_arrival $registers max]
    set fast_registers [mean_register_arrival $registers min]
    lassign [pin_location [[$block findInst $name] findITerm clk]] x y
    set counts [list [branch_chain_length $name]]
    set window [list $start_distance $::sram_pick_window]
    if {$source eq "placement"} {
      set window {}
      set counts {}
      for {set count 0} {$count <= $::sram_chain_limit} {incr count} {
        lappend counts $count
      }
    }
    lassign [pick_tree_net $tree $name $slow_registers $fast_registers $slow_delay $fast_delay $window $x $y \
      $counts] source_net count
    # The buffer stands at the tree net's pin nearest the SRAM, so that the net carries a short stub
    # and the branch buffer drives the wire to the SRAM; next to the SRAM, the wire's load slowed every
    # other sink of the net (17 ps at port 0's request registers).
    lassign [nearest_pin $source_net $name $x $y] px py
    set_branch_chain $name $buffer $source_net $count $px $py
    $buffer setLocation [expr {$px - $width / 2}] $py
  }
  detailed_placement -max_displacement {30 90}
  # On global-route parasitics the nets that the pick and the legalization touched are routed again
  # before the estimate: without their routes the estimate left them invalid, the leads were measured
  # on stale wires and the repair that followed stopped on EST-0104 (inconsistent parasitics state).
  if {$source eq "global_routing"} {
    global_route -end_incremental -allow_congestion
    global_route -start_incremental
  }
  estimate_parasitics -$source
  return [measure_sram_branches $branches]
}

# each branch's delay from its buffer's input to the SRAM's clock pin at both corners, the length of its
# wire in um (buffer output to clock pin), and the mean delay of a chain buffer
proc measure_sram_branches {branches} {
  set block [ord::get_db_block]
  set units [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
  set chain_slow 0.0
  set chain_fast 0.0
  set chain_count 0
  dict for {name branch} $branches {
    lassign $branch buffer tree
    set input [$buffer getName]/A
    set slow_delay [expr {[pin_arrival $name/clk max] - [pin_arrival $input max]}]
    set fast_delay [expr {[pin_arrival $name/clk min] - [pin_arrival $input min]}]
    lassign [pin_location [$buffer findITerm Y]] bx by
    lassign [pin_location [[$block findInst $name] findITerm clk]] x y
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / $units}]
    dict set branches $name [list $buffer $tree $slow_delay $fast_delay $distance]
    set first [$block findInst ${name}_clkdly_1]
    if {$first eq "NULL"} continue
    set count 0
    while {[$block findInst ${name}_clkdly_[expr {$count + 1}]] ne "NULL"} {
      incr count
    }
    set start ${name}_clkdly_1/A
    set chain_slow [expr {$chain_slow + [pin_arrival $input max] - [pin_arrival $start max]}]
    set chain_fast [expr {$chain_fast + [pin_arrival $input min] - [pin_arrival $start min]}]
    incr chain_count $count
  }
  if {$chain_count} {
    set ::sram_chain_delay [list [expr {$chain_slow / $chain_count}] [expr {$chain_fast / $chain_count}]]
  }
  puts [format "SRAM branch delay buffers: %d, %.1f ps each at SS and %.1f ps at FF" $chain_count \
    {*}$::sram_chain_delay]
  return $branches
}

# the branches as the clock tree stage left them, with the tree above each
# The tree is searched from the net where the clock leaves a port or a clock gate.
proc find_sram_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    set buffer [$block findInst ${name}_clkbuf]
    if {$buffer eq "NULL"} {
      error "$name has no clock branch buffer"
    }
    set net [[$buffer findITerm A] getNet]
    while {![llength [$net getBTerms]]} {
      set driver [[$net getFirstOutput] getInst]
      if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
    }
    dict set branches $name [list $buffer [tree_nets [$net getName]] 0.0 0.0]
  }
  return [measure_sram_branches $branches]
}
