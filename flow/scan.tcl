source $::env(FLOW_DIR)/load.tcl

read_verilog $build/synth.v
link_design $::env(TOP)
set block [ord::get_db_block]

# scan flops
# ASAP7 has no scan_replace target, so each DFFHQNx* is rebuilt under its own name as the SDFHx*
# of the same drive and vt. Both have QN only, so D, CLK and QN keep their nets and SE joins
# scan_en. SI stays open until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d+)_ASAP7_75t_(\w+)$} $master -> drive tag]} continue
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$tag]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}

# flops left without scan
# Only the asynchronously cleared reset synchronizers may stay, and they stay off the chains.
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [regexp {^(SDF|ICG)} [$master getName]]} continue
  if {[string match DFFASRHQNx1_* [$master getName]] && [string match *reset_sync* [$inst getName]]} {
    puts "without scan: [$inst getName]"
    continue
  }
  lappend left "[$inst getName] ([$master getName])"
}
if {[llength $left]} {
  error "flip-flops without scan: [lrange $left 0 9]"
}
puts "scan flops: $swapped"

write_db $build/scan.odb
