source [file dirname [info script]]/netlist.tcl

read_db $::env(ODB)
set block [ord::get_db_block]
set scan_dir $::env(SCAN_DIR)

# flops by chain and position, as traced on the same database
set position {}
set file [open $scan_dir/order.txt]
while {[gets $file line] >= 0} {
  lassign $line chain index name
  dict set position "$chain $index" $name
}
close $file

proc scan_input {chain index} {
  set inst [$::block findInst [dict get $::position "$chain $index"]]
  return [$inst findITerm SI]
}

# two chains swapped
# Flop 500 of chain 3 and flop 100 of chain 15 exchange their scan inputs, so both chains change
# length and cross between the clocks.
set first [scan_input 3 500]
set second [scan_input 15 100]
set first_net [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net

# one chain cut
set cut [scan_input 9 300]
$cut disconnect
$cut connect [$block findNet scan_en]

write_logic_netlist $block $scan_dir/fault/lpm.v
