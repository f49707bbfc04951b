# Hand-off views of the final database at one corner: Liberty, and at the slow corner
# also SPEF and the abstract LEF. Each corner runs in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output.
set view_corner $::env(VIEW_CORNER)
source flow/setup.tcl
load_stage final
set ::clock_tree_built 1
set ::timing_view 1
timing_setup
set_propagated_clock [all_clocks]

set views $build_dir/views
file mkdir $views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${design}_${view_corner} $views/${design}_${view_corner}.lib

if {$view_corner eq "slow"} {
  write_spef $views/$design.spef
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_sdc -no_timestamp $views/$design.sdc
  write_verilog $views/$design.v
}
