# the detailed route's first pass alone on the global-route database, with its DRC report
# A probe for the causes of routing violations; the route stage itself runs every pass.
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
set_thread_count $::env(ROUTE_THREADS)
load_design $build/grt.odb
# -droute_end_iter 0 ends after the first pass (iteration 0); 1 would run the second as well
detailed_route -droute_end_iter 0 -output_drc $build/route_first_pass_drc.rpt -verbose 1
