source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/repair.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/fanout.tcl
source $::env(FLOW_DIR)/trim.tcl
source $::env(FLOW_DIR)/skew.tcl
source $::env(FLOW_DIR)/clock_slew.tcl
set ::clock_tree_built 1
# detailed routing runs on its own thread count (a setting of its stage)
set_thread_count $::env(ROUTE_THREADS)
# The round reads the database named by eco_input and writes the one named by eco_output: the first round
# reads the route stage's, the second (flow/eco2.tcl) the first round's.
if {![info exists eco_input]} {
  set eco_input route
  set eco_output eco
}
load_design $build/$eco_input.odb
set block [ord::get_db_block]

# extracted parasitics, the same for both corners because the platform has one rule set
set ::env(ODB) $build/$eco_input.odb
set ::env(SPEF) $build/$eco_input.spef
exec openroad -no_init -exit -threads $::env(ROUTE_THREADS) $::env(FLOW_DIR)/extract.tcl > $build/${eco_input}_extract.log 2>@1
foreach corner {slow fast} {
  read_spef -corner $corner $build/$eco_input.spef
}

# timing before the round
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_endpoint_slacks $build/${eco_input}_endpoints.txt 2000
if {$eco_input eq "route"} {
  report_named_endpoint_slacks $build/grt_endpoints.txt $build/route_named.txt 200
}
report_port_registers $build/${eco_input}_clock.rpt
report_sram_branches $build/${eco_input}_sram_branch.rpt
report_electrical $build/${eco_input}_electrical.rpt

# With ECO_ROUND at 0 the routed database passes on unchanged, after the reports above.
if {!$::env(ECO_ROUND)} {
  puts "ECO round left out (ECO_ROUND is 0)"
  write_db $build/$eco_output.odb
  exit
}

# ECO round: electrical, setup and hold repair on the extracted parasitics
# Every cell is recorded first, so that only new or resized cells move and only their nets are
# routed again.
set ::eco_before {}
foreach inst [$block getInsts] {
  dict set ::eco_before [$inst getName] [[$inst getMaster] getName]
}
set before $::eco_before

# Every legalization of the round, the one inside the scan-input hold repair too, holds the routed
# block's unchanged cells where they are: a cell that the legalizer moved would keep its old wires and
# leave its pins open, since only the nets of new and resized cells are routed again.
rename detailed_placement eco_detailed_placement_unlocked
proc detailed_placement {args} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::eco_before $name] && [dict get $::eco_before $name] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  try {
    eco_detailed_placement_unlocked {*}$args
  } finally {
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
}

remove_fillers
global_route -start_incremental
# Clock slew first (flow/clock_slew.tcl): register and SRAM clock pins over 57 ps at the slow corner, 3 ps
# under the typical corner's limit (long leaf wires slew about 5% less at the typical corner), get a larger
# driver or a repeater. Their cells are among the changed ones below, legalized and routed again.
set clock_touched [repair_clock_slew clk 57.0 $build/${eco_output}_clock_slew.rpt]
# Useful skew next (flow/skew.tcl), on the extracted parasitics read above: a register short at its input
# with slack after it is clocked later, one short after it with slack at its input earlier. The repairs
# below then mend any hold that the moves leave short, the scan inputs' too, which the moves do not judge.
set skew_touched [useful_skew clk 10.0 10.0 6 80.0 [lindex [read_list clock_buffers] 0] ${eco_output}_skew \
  $build/${eco_output}_skew.rpt]
# Slew and capacitance first: the routed extraction of flow 1bf203b's global route read 522 misses
# where the global route had read 4, and the timing repairs then start from sized drivers. On a routed
# block the resizer has no estimate of its own (EST-0027) and judges a net without its wire, so it
# mends a driver's own slew but not the slew that a long wire adds at far loads: in a probe of this
# round on that route, 522 misses fell to 85, most of them loads of a BUFx24 with 114 loads whose
# output slew is 36 ps. The resizer's routed-parasitics source builds its trees from global routes,
# which a routed database read from disk does not have (RSZ-0074 in a probe).
repair_design_with_scan_enable
repair_setup_and_hold 0 0 "" 20
# Scan inputs get 5 ps of hold margin of their own: on the closing run with useful skew (runs/closing-skew.rst)
# the second round mended them to 0 ps on its estimate and the final extraction read -0.948 ps at five SI
# pins once the new buffers were routed. A buffer in front of an SI pin delays the shift path alone.
repair_scan_hold 5.0 ""
report_electrical $build/${eco_output}_repaired_electrical.rpt

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
  }
}
puts "ECO round: [dict size $changed] cells added or resized, [llength $skew_touched] clock nets with moved loads"

# legalize the changed cells alone and route their nets again, and the clock nets whose loads moved
set rerouted [expr {[dict size $changed] || [llength $skew_touched] || [llength $clock_touched]}]
if {$rerouted} {
  set locked {}
  foreach inst [$block getInsts] {
    if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  eco_detailed_placement_unlocked -max_displacement {30 90}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set touched {}
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [concat $skew_touched $clock_touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set touched $name $net
    }
  }
  # The scan-enable nets are routed again as well. On the fifth closing build the round's detailed route
  # stopped three times on a register's SE pin without an access point (DRT-1231), each time on an
  # untouched scan-enable net, a new one after each retry; OpenROAD's pin access alone found a preferred
  # access point on each of those pins. With every scan-enable net's wires destroyed on the same
  # legalized database, the route passed (runs/closing-eco-route.rst).
  foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm ne "NULL" && [set net [$iterm getNet]] ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental

# Detailed routing of the round, up to the pass that ROUTE_END_ITER names. The router can stop on a pin without an access point (DRT-1231) on
# a net that the round did not touch; that net's wires are then destroyed as well and the route is
# run again, at most three times.
proc route_round {build name} {
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set passes {}
    if {$::env(ROUTE_END_ITER) ne ""} {
      set passes [list -droute_end_iter $::env(ROUTE_END_ITER)]
    }
    set failed [catch {detailed_route {*}$passes -output_drc $build/${name}_drc.rpt -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if {![llength $pins]} {
      error "ECO detailed route failed: $message"
    }
    set block [ord::get_db_block]
    foreach {line pin} $pins {
      set net NULL
      if {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
        set net [[$inst findITerm $term_name] getNet]
      } elseif {[set bterm [$block findBTerm $pin]] ne "NULL"} {
        set net [$bterm getNet]
      }
      if {$net eq "NULL"} {
        error "ECO detailed route: no net found for pin $pin"
      }
      puts "ECO route attempt $attempt: pin $pin without access point, wires of [$net getName] destroyed"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  error "ECO detailed route failed three times"
}
if {$rerouted} {
  # the legalized round before its route, for probes of the router's pin access
  write_db $build/${eco_output}_legal.odb
  route_round $build $eco_output
}
# The placer fills each gap with fillers of its neighbours' threshold voltage, so every group needs its
# own (DPL-0050 "No fillers found for RVTN" with the first group's alone).
set fillers {}
foreach group [read_list vt_groups] {
  set tag [lindex $group 1]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build/$eco_output.odb
