# Clock trees for clk and reg_clk, then timing repair against the built tree
set both_corners 1
source flow/setup.tcl
load_stage place_repair
timing_setup
layer_setup

# The tree builder would give the macros a tree of their own. Their clock pins are
# taken off clk before the tree is built and hung on the register tree afterwards.
set block [ord::get_db_block]
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels

# A leaf of the free-running clk tree: up through buffers only, to the clk port
proc free_leaf {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk"}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Each macro gets a buffer of its own beside its clock pin, driven by the parent net of
# the leaf buffer nearest the pin. Hung on a leaf net itself, a macro at the north edge
# loaded one leaf with three macros and a long wire (306 ps of slew, 137 ps of wire delay
# at FF), which made it and that leaf's registers late.
set leaf_buffers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {[free_leaf $net]} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          dict set leaf_buffers [[$iterm getInst] getName] [$iterm getInst]
        }
      }
    }
  }
}
set microns [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set count 0
foreach pin $macro_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest [lindex [lsort -real -index 0 [lmap buffer [dict values $leaf_buffers] {
    lassign [$buffer getLocation] buffer_x buffer_y
    list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] $buffer
  }]] 0 1]
  set parent [[$nearest findITerm A] getNet]

  # Outside the macro, on the pin face
  set macro_box [[$pin getInst] getBBox]
  set offset [expr {2 * $microns}]
  set west_face [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set buffer_x [expr {$west_face ? [$macro_box xMin] - $offset : [$macro_box xMax] + $offset}]
  set buffer [odb::dbInst_create $block $macro_buffer clock_macro_$count]
  set net [odb::dbNet_create $block clock_macro_net_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED
  puts "Clock macro: [[$pin getInst] getName] from [$parent getName] by clock_macro_$count"
  incr count
}
global_connect
detailed_placement

# Gated branches are trimmed to the latest one, so the port registers in them clock
# close to the tree's mean arrival
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl

# Port budgets now count from the tree's mean arrival, which is measured with wire
# estimates, so parasitics come before the constraints
estimate_parasitics -placement
timing_setup
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is repaired at the slow corner and hold at the fast one. The margin leaves room
# for the wire estimate's error against extraction.
repair_timing -setup -hold -hold_margin 5

# What that leaves is almost all scan-in pins whose launch register also starts a
# setup-critical path, which the repair guards. A buffer before a scan-in pin delays
# only the shift path, so these are repaired with the guard off.
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set reports $build_dir/reports
sta::redirect_file_begin $reports/cts_timing.txt
report_wns
report_tns
report_worst_slack -min
report_clock_skew
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
sta::redirect_file_end

report_wns
report_tns
report_worst_slack -min

save_stage cts
