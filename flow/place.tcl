source $::env(FLOW_DIR)/load.tcl
load_design $build/pdn.odb

# port buffers and synthesis buffers
remove_buffers
buffer_ports

# global placement
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# scan chains
source $::env(FLOW_DIR)/stitch.tcl

# electrical repair
estimate_parasitics -placement
repair_design
global_placement -incremental -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# supply pins of the cells added by repair
global_connect

write_db $build/place.odb
