# Second ECO round, on the first round's routed database
# On a routed block read from disk the resizer judges the nets that it changes without their wires
# (EST-0027): on the closing run (runs/closing-routed.rst) the first round read -68.8 ps after its repairs
# and -127.1 ps once its changes were routed and extracted, and a scan input that it had mended for hold
# missed by 14.8 ps. The second round extracts the first round's route, so that every net it judges has its
# wire, and repairs and routes what is left in the same way.
set eco_input eco
set eco_output eco2
source $::env(FLOW_DIR)/eco.tcl
