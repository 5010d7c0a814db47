# detailed-route violations by the cell under each violation's centre
# Reads a database (ODB) and the router's DRC report (RPT). Prints, for each violation type and layer
# with 300 or more violations, the cells that hold most of them with the cell's share of the standard
# cell area, then for every cell family with 100 or more violations the count per instance. A report
# that yields no violation, or a line that cannot be read, stops the script with an error.
read_db $::env(ODB)
set block [ord::get_db_block]
set bin 2000
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
array set cells {}
array set area {}
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  set name [$master getName]
  regsub {_ASAP7_75t_.*} $name {} name
  incr count($name)
  set size [expr {[$box getDX] * [$box getDY] / 1e6}]
  set area($name) [expr {[info exists area($name)] ? $area($name) + $size : $size}]
  for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
    lappend cells($x,[expr {[$box yMin] / $row_height}]) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $name]
  }
}
set units [[$block getTech] getDbUnitsPerMicron]
set f [open $::env(RPT)]
array set hit {}
array set total {}
set violations 0
set type ""
while {[gets $f line] >= 0} {
  if {[regexp {^violation type: (.+)$} $line -> type]} {
    set type [string map {" " _} $type]
    incr violations
    continue
  }
  if {[regexp {^\s+(srcs|congestion information|comment):} $line] || [string trim $line] eq ""} continue
  if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> x1 y1 x2 y2 layer]} {
    error "unread line in $::env(RPT): $line"
  }
  set cx [expr {round(($x1 + $x2) / 2.0 * $units)}]
  set cy [expr {round(($y1 + $y2) / 2.0 * $units)}]
  set key "$type,$layer"
  incr total($key)
  set found "no cell"
  set slot "[expr {$cx / $bin}],[expr {$cy / $row_height}]"
  if {[info exists cells($slot)]} {
    foreach cell $cells($slot) {
      lassign $cell xl yl xh yh name
      if {$cx >= $xl && $cx <= $xh && $cy >= $yl && $cy <= $yh} {
        set found $name
        break
      }
    }
  }
  incr hit($key,$found)
}
close $f
if {!$violations} {
  error "no violation read from $::env(RPT)"
}
set placed 0
foreach key [array names total] {
  incr placed $total($key)
}
if {$placed != $violations} {
  error "$violations violations in $::env(RPT) but $placed boxes"
}
set cell_area 0.0
foreach name [array names area] {
  set cell_area [expr {$cell_area + $area($name)}]
}
puts "violations in the report: $violations"
foreach key [lsort [array names total]] {
  if {$total($key) < 300} continue
  set rows {}
  foreach entry [array names hit "$key,*"] {
    lappend rows [list [lindex [split $entry ,] end] $hit($entry)]
  }
  set line "$key $total($key):"
  foreach row [lrange [lsort -integer -decreasing -index 1 $rows] 0 5] {
    lassign $row name number
    set share [expr {[info exists area($name)] ? 100.0 * $area($name) / $cell_area : 0}]
    append line [format " %s %d (%.0f%% of cell area);" $name $number $share]
  }
  puts $line
}
array set by_cell {}
foreach entry [array names hit] {
  set name [lindex [split $entry ,] end]
  set by_cell($name) [expr {[info exists by_cell($name)] ? $by_cell($name) + $hit($entry) : $hit($entry)}]
}
set rows {}
foreach name [array names by_cell] {
  if {[info exists count($name)] && $by_cell($name) >= 100} {
    lappend rows [list $name $by_cell($name) $count($name) [expr {double($by_cell($name)) / $count($name)}]]
  }
}
foreach row [lsort -real -decreasing -index 3 $rows] {
  lassign $row name number instances rate
  puts [format "per cell: %-10s %6d violations on %6d instances, %.2f each" $name $number $instances $rate]
}
