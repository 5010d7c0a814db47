# Useful skew on the routed block, in each ECO round before its repairs (flow/eco.tcl)
# The trim (flow/trim.tcl) brings every early register towards one target arrival, whatever its paths
# need. On the closing run's final database (flows cf1dd71 and 56b56fa, runs/closing-sized.rst) most
# setup misses ended at registers whose own outputs had slack to spare: the 62 table read registers of
# the register block missed by up to 101.8 ps with 732.9 ps of slack after them, the slice results by
# 74.9 ps with 504.2 ps after them, and the worst path, into slice 3's queue heads, started at six command
# registers 508 ps clear at their inputs. A register that misses at its input and has slack after it is
# clocked later by a chain of clock buffers in front of its clock pin; one that misses after it and has
# slack at its input is hung on an earlier net of its own clock branch, up through clock buffers only, so
# that it stays behind its clock gate. Each move stops at half the gap between the two slacks, so that
# the register's worse side gains and its better side stays at least as good, and the hold slack on the
# side that loses keeps HOLD_MARGIN ps at the delay measured for the move at the fast corner; scan inputs
# are left to the round's scan-input hold repair, which mends them without touching a functional path. Port
# registers keep their arrival, since the port budgets count from the mean arrival at them, and so does the
# register whose clock pin the SDC takes as the reference of those budgets.

# delay of one clock buffer of CELL on the trim chains: median at the slow corner (setup) and the upper
# quartile at the fast corner (hold), so that a move is judged short for setup and long for hold
proc skew_buffer_delays {cell} {
  set slow {}
  set fast {}
  foreach inst [get_cells -quiet trim_*] {
    if {[get_property $inst ref_name] ne $cell} continue
    set name [get_full_name $inst]
    set a [get_pins $name/A]
    set y [get_pins $name/Y]
    lappend slow [expr {[get_property $y arrival_max_rise] - [get_property $a arrival_max_rise]}]
    lappend fast [expr {[get_property $y arrival_min_rise] - [get_property $a arrival_min_rise]}]
  }
  if {[llength $slow] < 10} {
    error "useful skew: [llength $slow] trim buffers of $cell to measure, at least 10 needed"
  }
  return [list [percentile $slow 0.5] [percentile $fast 0.75]]
}

proc skew_worst {pins property} {
  return [tcl::mathfunc::min {*}[lmap pin $pins { get_property $pin $property }]]
}

# worst hold slack of the paths that start at a register, scan inputs left out
# A register's closest hold path is often the scan shift path to the next flop of its chain, which the
# scan-input repair mends in front of that SI pin alone (flow/repair.tcl); on the closing run's final
# database it bounded table_request[140]_reg at 35.8 ps, and its first path to a D pin had 80.5 ps.
proc skew_hold_after {clock_pin} {
  set worst INF
  foreach path [find_timing_paths -from [get_pins $clock_pin] -path_delay min -group_path_count 20 -endpoint_path_count 1] {
    if {[string match */SI [get_full_name [get_property $path endpoint]]]} continue
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# distance in um from a box's origin to the nearest pin of NET (its driver or a load)
proc skew_tap_distance {net box units} {
  set nearest INF
  foreach iterm [$net getITerms] {
    set other [[$iterm getInst] getBBox]
    set distance [expr {(abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])) / double($units)}]
    set nearest [expr {min($nearest, $distance)}]
  }
  return $nearest
}

# worst slew at the slow corner over the loads of NET, in ps
proc skew_net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set slew [get_property [get_pins $name] slew_max]
    if {$slew ne "INF"} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# Clock pins may see at most 60 ps of slew at the typical corner (the specification's limit for ASAP7 as
# signoff's clocks check reads it). On the closing run with useful skew (runs/closing-skew.rst) a register hung
# on a tree net whose driver stood up to 80 um away saw 92.5 ps at the slow corner and 87.9 ps at the typical
# one, the block's worst clock pin. A net is taken only if one of its pins stands within SKEW_TAP_UM of the
# register, so that the new wire is a short stub, and if its loads see at most SKEW_NET_SLEW_PS at the slow
# corner before the move, which leaves room for the stub and the added loads.
set ::skew_tap_um 20.0
set ::skew_net_slew_ps 45.0

# earliest net up the register's own clock branch, through clock buffers, that the move may take
# Returns the net, or NULL, and the arrivals gained at the slow and fast corners.
proc skew_upstream_net {pin want balance hold_room reach} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  set box [[$iterm getInst] getBBox]
  set late [pin_arrival $pin max]
  set early [pin_arrival $pin min]
  set best [list NULL 0.0 0.0]
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    set input [$inst findITerm A]
    set upstream [$input getNet]
    if {$upstream eq "NULL" || [$upstream getSigType] ne "CLOCK"} break
    set a_pin [$inst getName]/A
    set gain_slow [expr {$late - [pin_arrival $a_pin max]}]
    set gain_fast [expr {$early - [pin_arrival $a_pin min]}]
    if {$gain_slow > $balance || $gain_fast > $hold_room} break
    set source [$upstream getFirstOutput]
    if {$source eq "NULL"} break
    set source_box [[$source getInst] getBBox]
    set distance [expr {(abs([$source_box xMin] - [$box xMin]) + abs([$source_box yMin] - [$box yMin])) / double($units)}]
    if {$distance > $reach} break
    # a net too far from the register, or already near the clock slew limit, is passed over, and the walk
    # goes on up the branch, where a net may pass both tests
    if {[skew_tap_distance $upstream $box $units] <= $::skew_tap_um && [skew_net_slew $upstream] <= $::skew_net_slew_ps} {
      set best [list $upstream $gain_slow $gain_fast]
      if {$gain_slow >= $want} break
    }
    set net $upstream
  }
  return $best
}

# buffers left without loads by a move, removed back up the branch; returns the nets whose loads changed
proc skew_remove_unloaded {net} {
  set touched [list [$net getName]]
  while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    if {![string match trim_* [$inst getName]]} break
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set touched [lreplace $touched end end]
    set net $upstream
    lappend touched [$net getName]
  }
  return $touched
}

# Moves the clock pins of CLOCK_NAME's registers; writes one line a moved register to REPORT and returns
# the names of the nets whose loads changed, which the round routes again with those of its new cells.
proc useful_skew {clock_name setup_margin hold_margin max_buffers reach cell tag report} {
  set ::trim_units [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [skew_buffer_delays $cell] slow_delay fast_delay
  set fixed {}
  foreach register [concat {*}[dict values [port_registers]]] {
    dict set fixed $register 1
  }
  # The SDC's reference register for the port budgets keeps its arrival too: every port's input and
  # output delay counts from its clock pin, which the SDC picks once, when it is read. On the fifth
  # closing build the second round moved that register 77.0 ps earlier (40.0 ps at FF), every input port
  # then read hold 40 ps worse, the hold repair put 1,932 buffers on 941 endpoints, most of them on port
  # inputs, and the final stage, which picks the reference again, read -188.9 ps at port inputs
  # (runs/closing-eco-route.rst).
  set references [lmap key [array names ::clock_arrival::chosen $clock_name,*] { set ::clock_arrival::chosen($key) }]
  if {![llength $references]} {
    error "useful skew: the SDC names no reference register of $clock_name"
  }
  foreach pin $references {
    set register [get_full_name [get_cells -of_objects $pin]]
    dict set fixed $register 1
    puts "useful skew $clock_name: reference register $register keeps its arrival"
  }
  set later {}
  set earlier {}
  set lines {}
  set added_loads {}
  foreach pin [clock_register_pins $clock_name] {
    set inst [get_full_name [get_cells -of_objects [get_pins $pin]]]
    if {[dict exists $fixed $inst]} continue
    set d [get_pins -quiet $inst/D]
    set outputs [get_pins -quiet $inst/Q*]
    if {![llength $d] || ![llength $outputs]} continue
    set setup_in [get_property $d slack_max]
    set setup_out [skew_worst $outputs slack_max]
    set hold_in [get_property $d slack_min]
    set balance [expr {abs($setup_out - $setup_in) / 2.0}]
    if {$setup_in < $setup_margin && $setup_out > $setup_in} {
      set want [expr {$setup_margin - $setup_in}]
      set count [expr {min(int(ceil($want / $slow_delay)), int(floor($balance / $slow_delay)),
        int(floor(($hold_in - $hold_margin) / $fast_delay)), $max_buffers)}]
      if {$count < 1} continue
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      set box [[$iterm getInst] getBBox]
      dict lappend later [list [[$iterm getNet] getName] $count] [list $pin [$box xMin] [$box yMin]]
      lappend lines [format "%s later %d buffers, about %.1f ps: setup in %.1f out %.1f, hold in %.1f" \
        $inst $count [expr {$count * $slow_delay}] $setup_in $setup_out $hold_in]
    } elseif {$setup_out < $setup_margin && $setup_in > $setup_out} {
      set want [expr {$setup_margin - $setup_out}]
      set hold_out [skew_hold_after $pin]
      lassign [skew_upstream_net $pin $want $balance [expr {$hold_out - $hold_margin}] $reach] net gain_slow gain_fast
      if {$net eq "NULL"} continue
      # a net takes at most four moved registers, so that its slew stays near the tree's: the slew test above
      # reads the net before any move
      set name [$net getName]
      if {[dict exists $added_loads $name] && [dict get $added_loads $name] >= 4} continue
      dict incr added_loads $name
      dict set earlier $pin $net
      lappend lines [format "%s earlier onto %s, %.1f ps (%.1f at fast): setup in %.1f out %.1f, hold out %.1f" \
        $inst $name $gain_slow $gain_fast $setup_in $setup_out $hold_out]
    }
  }
  # all slacks are read before the first move, so timing is not updated in between
  set touched {}
  set buffers 0
  dict for {key group} $later {
    lassign $key net count
    dict set touched $net 1
    foreach part [bisect $group 12 x [expr {round(40.0 * $::trim_units)}]] {
      set chain [insert_chain [lmap item $part { lindex $item 0 }] $count $cell $tag]
      incr buffers [llength $chain]
      foreach inst $chain {
        dict set touched [[[$inst findITerm Y] getNet] getName] 1
      }
    }
  }
  dict for {pin net} $earlier {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    dict set touched [$net getName] 1
    foreach name [skew_remove_unloaded $old] {
      dict set touched $name 1
    }
  }
  set out [open $report w]
  puts $out [format "# useful skew on %s: %.1f ps a buffer at the slow corner, %.1f ps at the fast corner" \
    $clock_name $slow_delay $fast_delay]
  puts $out [join $lines \n]
  close $out
  puts [format "useful skew %s: %d registers later (%d buffers), %d registers earlier" \
    $clock_name [llength [concat {*}[dict values $later]]] $buffers [dict size $earlier]]
  return [dict keys $touched]
}
