source $::env(FLOW_DIR)/tech/lists.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach group [read_list vt_groups] {
  read_lef $platform/lef/asap7sc7p5t_28_[lindex $group 1]_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_db $::env(ODB)
write_def $::env(DEF)
