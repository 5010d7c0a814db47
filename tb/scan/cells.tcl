yosys -import
source $::env(FLOW_DIR)/tech/lists.tcl

# cell models from the liberty functions
# read_liberty skips the clock gates, whose latch has no function there, so their model comes from
# tb/models.
foreach file [vt_libraries TT] {
  read_liberty -ignore_miss_func $file
}
write_verilog -noattr $::env(SCAN_DIR)/cells.v
