# Bad input for the floorplan check's wire tests: a copy of a routed database with two segments added
# to a signal net's wire, one on M5 across the middle of the notch and one on M8, which carries no
# signal. check_floorplan.tcl must fail notch_keepout and routing_layers on it.
#   ODB=build/flow/final.odb OUT=build/fault/wires.odb openroad -no_init -exit flow/wire_fault.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set x [expr {[$die xMin] + 4 * [$die dx] / 5}]
set y [expr {[$die yMin] + 3 * [$die dy] / 4}]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} break
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[$block getTech] findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 2000}]
$encoder newPath [[$block getTech] findLayer M8] ROUTED
$encoder addPoint [expr {$x / 2}] [expr {$y / 2}]
$encoder addPoint [expr {$x / 2 + 2000}] [expr {$y / 2}]
$encoder end
puts "fault: net [$net getName] gets an M5 segment at ($x, $y) and an M8 segment at ([expr {$x / 2}], [expr {$y / 2}]), database units"
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
