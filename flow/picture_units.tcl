source $::env(FLOW_DIR)/tech/lists.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach group [read_list vt_groups] {
  read_lef $platform/lef/asap7sc7p5t_28_[lindex $group 1]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_db $::env(ODB)
set block [ord::get_db_block]

# one line for each box, with the unit that a cell belongs to by its name
set units {
  ports_and_hashes {^u_port_\d}
  filters {^u_filter_\d}
  ternary_table {^u_ternary}
  slices_0_and_1 {^u_slice_[01]}
  slices_2_and_3 {^u_slice_[23]}
  merge_units {^u_merge_\d}
  ring_node_and_registers {^(u_ring_node|u_regs)}
  clock_tree {^clkbuf|^clkload|_clkbuf$}
  crossbars_and_top_level {.}
}
set out [open $::env(BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "notch [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    puts $out "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} continue
  foreach {unit pattern} $units {
    if {[regexp $pattern [$inst getName]]} {
      puts $out "$unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      break
    }
  }
}
close $out
