# Timing repair on the routed database with extracted parasitics, then the router
# again on the nets that the repair touched
set both_corners 1
source flow/setup.tcl
load_stage route
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
timing_setup
set_propagated_clock [all_clocks]
layer_setup

# Masters and places before the repair, to find the cells that it changes
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Long routed wires break the slew limit first, so slew and capacitance come before
# the timing repair
global_route -start_incremental
repair_design
repair_timing -setup -hold -hold_margin 5
repair_timing -hold -hold_margin 5 -allow_setup_violations
repair_timing -setup
detailed_placement

# A net keeps its old wires after a cell on it is resized, moved or added, so those
# wires are removed and the net is routed again
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && $before($name) eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Route repair: $changed cells changed or added"
global_route -end_incremental -congestion_report_file $build_dir/reports/congestion_repair.rpt

set reports $build_dir/reports
detailed_route -output_drc $reports/route_repair_drc.rpt -droute_end_iter 64 -verbose 1

save_stage route_repair
