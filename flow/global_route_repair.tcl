# Timing repair on the global route's parasitics, before detailed routing
set both_corners 1
source flow/setup.tcl
load_stage global_route

# The mean clock arrival that the port budgets count from is measured with wire
# estimates, so parasitics come before the constraints
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
timing_setup
set_propagated_clock [all_clocks]
layer_setup
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.10

# The tree stage repairs on placement estimates. The global route's wires have 11 to
# 43% more capacitance than those, the most on short nets, and took the worst setup
# slack of rtl_15's tree database from -43.4 to -145.2 ps (grt_12). The router should
# start from timing that is nearly met, so the repair is made here on the global
# route's own parasitics (runs/closure_run_g.rst).
estimate_parasitics -global_routing
set reports $build_dir/reports
sta::redirect_file_begin $reports/global_route_repair_before.txt
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
sta::redirect_file_end
puts "Global route repair: start at [clock format [clock seconds] -format %T]"

# On global route parasitics each repair command keeps an incremental global route of
# its own, which routes the nets it changes. A second one opened around it rips up the
# same nets again, and on grt_14 that drove an edge's usage below zero (GRT-0228,
# usage 65535), so only the legalizations are wrapped here. The first one also sets up
# the legalizer, without which a buffer insertion at a location stops in
# Opendp::pointOffMacro.
proc legalize_routed {args} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental {*}$args
}
legalize_routed

repair_electrical
puts "Global route repair: slew and capacitance repaired at [clock format [clock seconds] -format %T]"
legalize_routed
repair_timing -setup -repair_tns 50
puts "Global route repair: setup repaired at [clock format [clock seconds] -format %T]"

# Hold keeps the setup guard here. The scan-in pins that it leaves are repaired
# after routing, on extracted wires. Hold is repaired on placement estimates inside
# one incremental global route, because on the global route's parasitics every delay
# cell routed its nets again at once (RepairHold::makeHoldDelay calling
# GlobalRouter::updateDirtyRoutes in a stack sample of grt_rep_6, no progress row in
# 30 minutes), and grt_rep_4 took 81 minutes for 373 cells.
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
estimate_parasitics -placement
global_route -start_incremental
repair_timing -hold -hold_margin 5
puts "Global route repair: hold repaired at [clock format [clock seconds] -format %T]"
detailed_placement

# The incremental route reroutes only the nets that the repairs changed, around the
# wires of all the others, and leaves a little overflow that its extra iterations
# cannot clear (GRT-0116 in grt_rep_6 and grt_rep_7, 4 edges on M2 in grt_trial_c).
# That overflow is accepted and left to the detailed router. A whole global route
# would clear it, but it routes the clock nets again as well and undoes the branch
# trim that the global route stage made on their wires: on grt_rep_10 the branch
# means spread from 644 to 790 ps at SS, against 681 to 707 ps before, and hold fell
# to -100.9 ps.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $reports/congestion_repair.rpt
puts "Global route repair: guides written at [clock format [clock seconds] -format %T]"

estimate_parasitics -global_routing
sta::redirect_file_begin $reports/global_route_repair_timing.txt
report_wns
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
sta::redirect_file_end

report_wns
report_tns
report_worst_slack -min

# Guides for the detailed router. On the incremental route's guides its first pass
# left twice the violations of a whole route's (route_8 against route_5), and a whole
# route moves the clock nets off their trimmed wires (grt_rep_10). So the data nets get
# the guides of a whole global route, and the clock nets keep the ones they have now.
# The timing above is that of the incremental route.
proc clock_tree_nets {} {
  set block [ord::get_db_block]
  set nets {}
  set queue {}
  foreach name {clk reg_clk} {
    lappend queue [[$block findBTerm $name] getNet]
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    lappend nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match {BUF*} [[$inst getMaster] getName]] && ![string match {INV*} [[$inst getMaster] getName]]
          && ![string match {ICG*} [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $nets
}

set clock_nets [clock_tree_nets]
set kept_guides 0
foreach net $clock_nets {
  set guides {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend guides [list [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  set clock_guides([$net getName]) $guides
  incr kept_guides [llength $guides]
}
if {$kept_guides == 0} {
  error "Global route repair: the clock nets have no guides to keep"
}

global_route -allow_congestion -verbose -congestion_report_file $reports/congestion_guides.rpt

foreach net $clock_nets {
  $net clearGuides
  foreach guide $clock_guides([$net getName]) {
    lassign $guide layer via_layer x0 y0 x1 y1 congested jumper to_term
    # dbGuide::create stops on a null via layer
    if {$via_layer eq "NULL"} {
      set via_layer $layer
    }
    set made [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested]
    $made setIsJumper $jumper
    $made setIsConnectedToTerm $to_term
  }
}
puts "Global route repair: [llength $clock_nets] clock nets keep $kept_guides guides, data nets on a whole global route"

save_stage global_route_repair
