# Timing repair on the routed database with extracted parasitics. The nets that the
# repair touched lose their wires and get new guides, and the reroute stage routes them.
set both_corners 1
source flow/setup.tcl
load_stage route
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# The extraction rules have one corner, so the same SPEF is read into both analysis
# corners
proc extract_both {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}
set ::clock_tree_built 1
timing_setup
set_propagated_clock [all_clocks]
layer_setup

# The resizer needs an estimate for each net that it changes, or it falls back to
# wire load models (EST-0027). Placement estimates give it one, and the extracted
# values then replace them on every routed net.
estimate_parasitics -placement
extract_both $build_dir/route.spef

set reports $build_dir/reports
proc timing_summary {file} {
  sta::redirect_file_begin $file
  report_wns
  report_tns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -violators
  sta::redirect_file_end
}
timing_summary $reports/route_repair_before.txt
puts "Route repair: extracted at [clock format [clock seconds] -format %T]"

# Masters and places before the repair, to find the cells that it changes
set block [ord::get_db_block]
array set before {}
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Long routed wires break the slew limit first, so slew and capacitance come before
# the timing repair
repair_electrical
puts "Route repair: slew and capacitance repaired at [clock format [clock seconds] -format %T]"

# Hold first, with the setup guard off, so that every miss gets its buffers. Setup
# repair then works on the worst half of the failing endpoints, since a pass over
# all of them did not end within an hour at global route.
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 5 -allow_setup_violations
puts "Route repair: hold repaired at [clock format [clock seconds] -format %T]"
repair_timing -setup -repair_tns 50
puts "Route repair: setup repaired at [clock format [clock seconds] -format %T]"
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

# Guides for the nets that lost their wires, so that the reroute can route them. The
# global router routes only those nets, around the wires of all the others, and that
# leaves local overflow that its extra iterations do not clear (50 of them took 40
# minutes on rr_4 and stopped with GRT-0116). The overflow is accepted after two, in
# 30 seconds on rr_5, and left to the detailed router.
global_route -allow_congestion -congestion_iterations 2 -verbose \
  -congestion_report_file $build_dir/reports/congestion_repair.rpt
puts "Route repair: guides written at [clock format [clock seconds] -format %T]"
save_stage route_repair
puts "Route repair: saved at [clock format [clock seconds] -format %T]"
