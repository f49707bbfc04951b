# Detailed route on M2 to M7 along the global route's guides
source flow/setup.tcl
load_stage global_route
layer_setup

set reports $build_dir/reports
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

save_stage route
