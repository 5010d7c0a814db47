# Bad input for the floorplan check's notch keep-out: a copy of a routed database with one M5 segment
# added to a signal net's wire, across the middle of the notch. check_floorplan.tcl must fail on it.
#   ODB=build/flow/final.odb OUT=build/fault/notch_wire.odb openroad -no_init -exit flow/notch_wire_fault.tcl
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
$encoder addPoint [expr {$x + 2000}] $y
$encoder end
puts "fault: an M5 segment of net [$net getName] at ($x, $y) in database units"
file mkdir [file dirname $::env(OUT)]
write_db $::env(OUT)
