source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/repair.tcl
set ::clock_tree_built 1
load_design $build/eco2.odb
set block [ord::get_db_block]

# checks of the routed block
check_placement -verbose
if {![grt::have_detailed_routes]} {
  error "the final database has unrouted nets"
}
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open]} {
  error "[llength $open] supply pins unconnected: [lrange $open 0 4]"
}

# database, DEF for the GDS, and the final netlist without physical-only cells
# They are written before extraction, because extract_parasitics drops the router's patches from the
# wires (signoff found no patch on the first full pass, and 36,692 M2 minimum-area misses).
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# timing on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $build/final_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > $build/final_hold.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_endpoint_slacks $build/final_endpoints.txt 2000
report_port_registers $build/final_clock.rpt
report_sram_branches $build/final_sram_branch.rpt
report_sram_hold_buffers $build/final_sram_branch.rpt
report_electrical $build/final_electrical.rpt
