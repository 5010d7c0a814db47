yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
source $::env(FLOW_DIR)/tech/lists.tcl

# slow corner libraries of every vt group
set liberty_args {}
foreach file [vt_libraries SS] {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach cell [read_list dont_use] {
  lappend dont_use_args -dont_use $cell
}
foreach file [vt_libraries SS] {
  read_liberty -lib $file
}
read_liberty -lib $platform/lib/NLDM/fakeram_256x128.lib

# elaboration
read_slang -D SYNTHESIS --top $::env(TOP) --ignore-assertions {*}$::env(RTL_FILES)
hierarchy -check -top $::env(TOP)

# generic synthesis, flat
# The adders get the Kogge-Stone map and no FAx1/HAxp5 cells, and ABC runs once at the end with
# its speed script, because the stock adder cells and the area script miss 1 GHz at this size.
synth -flatten -top $::env(TOP) -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
yosys rename -wire -suffix _reg {t:$_*DFF*}

# flip-flops
# DFFHQx4 and the other flops without a scan twin are on the don't-use list, so every flop maps to
# DFFHQNx* of the first vt group and the scan step can swap it for SDFHx*. The reset synchronizers
# clear asynchronously and DFFASRHQNx1 is their only cell, so it is freed here alone and those flops
# stay off the scan chains.
set reset_flop DFFASRHQNx1_ASAP7_75t_[first_vt_tag]
set flop_dont_use_args {}
foreach cell [read_list dont_use] {
  if {$cell ne $reset_flop} {
    lappend flop_dont_use_args -dont_use $cell
  }
}
dfflibmap -liberty [lindex [vt_libraries SS SEQ] 0] {*}$flop_dont_use_args
opt
setundef -zero

# logic mapping
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_[first_vt_tag]"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $build/abc.constr -D $::env(CLOCK_PERIOD_PS)
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_[first_vt_tag] H -locell TIELOx1_ASAP7_75t_[first_vt_tag] L
insbuf -buf BUFx2_ASAP7_75t_[first_vt_tag] A Y
autoname

# reports and netlist
tee -o $build/synth_stat.txt stat {*}$liberty_args -liberty $platform/lib/NLDM/fakeram_256x128.lib
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
