set block [ord::get_db_block]
set units [[$block getTech] getDbUnitsPerMicron]

# clock port behind a clock pin, through clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {clk ring_clk}} {
    error "[$inst getName] is clocked from '$source', not clk or ring_clk"
  }
  dict lappend domains $source $inst
}

# A synchronizer's first stage samples a port or a register of the other domain. A chain must not
# end there, because its scan output would then be timed into an asynchronous capture.
proc first_stage {inst domain_of} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0
  }
  set other [$driver getInst]
  return [expr {[dict exists $domain_of $other] && [dict get $domain_of $other] ne [dict get $domain_of $inst]}]
}
set domain_of {}
dict for {domain insts} $domains {
  foreach inst $insts {
    dict set domain_of $inst $domain
  }
}

# chain order
# Flops are taken in 10 um bands from south to north, alternately west to east and back, and each
# domain's sequence is cut into equal chains, so every chain covers one compact region.
proc placed_order {insts} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / (10.0 * $::units))}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]
}

set chains {}
set ring_order [placed_order [dict get $domains ring_clk]]
set core_order [placed_order [dict get $domains clk]]
set core_chains 15
set length [expr {int(ceil([llength $core_order] / double($core_chains)))}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  lappend chains [lrange $core_order [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
lappend chains $ring_order

# stitching
set stitched {}
set chain 0
foreach flops $chains {
  set last [expr {[llength $flops] - 1}]
  for {set i $last} {$i > 0 && [first_stage [lindex $flops $i] $domain_of]} {incr i -1} {}
  if {$i != $last} {
    set flops [linsert [lreplace $flops $i $i] 0 [lindex $flops $i]]
  }

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_QN"]
      [$inst findITerm QN] connect $net
    }
  }

  set output [$block findBTerm "scan_out\[$chain\]"]
  set old [$output getNet]
  $output disconnect
  $output connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
    set driver [lindex [$old getITerms] 0]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old
  }
  puts "scan chain $chain: [llength $flops] flops"
  incr chain
}
