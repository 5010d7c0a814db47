source [file dirname [info script]]/netlist.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set scan_dir $::env(SCAN_DIR)
set chain_count 16

proc buffer_kind {master} {
  if {[regexp {^(BUF|HB|CKBUF)} $master]} {
    return buffer
  }
  if {[regexp {^(INV|CKINV)} $master]} {
    return inverter
  }
  return ""
}

# scan inputs and ports that a net reaches through buffers and inverters, with the inversions on the way
proc reached {net} {
  set found {}
  set waiting [list $net 0]
  while {[llength $waiting]} {
    set waiting [lassign $waiting net inversions]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set kind [buffer_kind $master]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
      } elseif {$kind ne ""} {
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet] [expr {$inversions + ($kind eq "inverter")}]
        }
      }
    }
  }
  return $found
}

proc name_of {object} {
  return [expr {[string match *dbInst $object] ? [$object getName] : $object}]
}

# clock port behind a clock pin, through the tree's buffers and the clock gates
set clock_of_net {}
proc clock_port {iterm} {
  set net [$iterm getNet]
  set inversions 0
  set path {}
  while {$net ne "NULL"} {
    if {[dict exists $::clock_of_net $net]} {
      lassign [dict get $::clock_of_net $net] port more
      set result [list $port [expr {($inversions + $more) % 2}]]
      break
    }
    lappend path $net $inversions
    set ports [lmap bterm [$net getBTerms] { expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]} }]
    if {[llength $ports]} {
      set result [list [lindex $ports 0] [expr {$inversions % 2}]]
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set kind [buffer_kind $master]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {$kind ne ""} {
      set net [[$inst findITerm A] getNet]
      incr inversions [expr {$kind eq "inverter"}]
    } else {
      return {}
    }
  }
  if {![info exists result]} {
    return {}
  }
  lassign $result port total
  foreach {seen before} $path {
    dict set ::clock_of_net $seen [list $port [expr {($total - $before) % 2}]]
  }
  return $result
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] ""
  }
}

# chain tracing
# Each chain is followed from its scan input, one SI at a time, and must end on its own scan output.
set problems {}
set table {}
set order [open $scan_dir/order.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend problems "chain $chain: scan_in\[$chain\] drives nothing"
    continue
  }
  set net [$input getNet]
  set length 0
  set inversions 0
  set clocks {}
  set error ""
  while {1} {
    set found [reached $net]
    if {[llength $found] != 1} {
      set where [expr {$length ? "after flop $length ([$flop getName])" : "at scan_in\[$chain\]"}]
      if {[llength $found]} {
        set error "forks $where to [lrange [lmap item $found { name_of [lindex $item 1] }] 0 3]"
      } else {
        set error "cut $where"
      }
      break
    }
    lassign [lindex $found 0] kind object more
    incr inversions $more
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set error "ends on $object after $length flops"
      }
      break
    }
    set flop $object
    set name [$flop getName]
    if {[dict get $scan_flops $name] ne ""} {
      set error "flop $name is already on chain [dict get $scan_flops $name]"
      break
    }
    dict set scan_flops $name $chain
    incr length
    incr inversions
    set clock [clock_port [$flop findITerm CLK]]
    if {![llength $clock]} {
      set error "flop $name has no clock from a port"
      break
    }
    dict incr clocks $clock
    puts $order [list $chain $length $name]
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set error "flop $name has an open QN"
      break
    }
  }
  if {$error eq "" && $length == 0} {
    set error "holds no flop"
  }
  if {$error eq "" && [dict size $clocks] != 1} {
    set error "mixes clocks: $clocks"
  }
  if {$error ne ""} {
    lappend problems "chain $chain: $error"
    continue
  }
  lassign [dict keys $clocks] clock
  lassign $clock port inverted
  if {$port ni {clk ring_clk} || $inverted} {
    lappend problems "chain $chain: clocked from [expr {$inverted ? "inverted " : ""}]$port"
    continue
  }
  dict set table $chain [list $length [expr {$inversions % 2}] $port]
}
close $order

set loose {}
dict for {name chain} $scan_flops {
  if {$chain eq ""} {
    lappend loose $name
  }
}
if {[llength $loose]} {
  lappend problems "[llength $loose] scan flops on no chain: [lrange $loose 0 3]"
}

# chain table for the bench: chain, length, inverted output, clock
set file [open $scan_dir/chains.txt w]
dict for {chain entry} $table {
  lassign $entry length inverted port
  puts $file "$chain $length $inverted $port"
  puts [format "traced chain %2d: %4d flops, %s, output %s" $chain $length $port [expr {$inverted ? "inverted" : "true"}]]
}
close $file
foreach problem $problems {
  puts "trace error $problem"
}
if {[llength $problems]} {
  file delete $scan_dir/chains.txt
  exit 1
}

write_logic_netlist $block $scan_dir/lpm.v
