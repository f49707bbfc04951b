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

# Leaf clusters of at most ten sinks within 25 um. With the builder's own choice (50 um),
# each staging skid-slot gate's leaves drove ten flops over 70 to 80 um of routed wire,
# which gave 355 ps of clock slew at TT.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 25 -balance_levels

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

# Each macro clock pin is fed one level higher in the tree than the free-running leaf
# buffer nearest the pin beyond its pin face. A head buffer beside that leaf taps the
# input net of the leaf's parent buffer and drives a trunk net to a relay buffer just
# outside the pin-face halo, which drives the pin. The long feed wire then runs on the
# trunk rule in place of a leaf stage, and the global route stage adds delay beside the
# pin of any macro that arrives early. A feed from the leaf's own input net came 2 to
# 167 ps after the register mean at global route (runs/closure_run_a.rst).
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

# The buffer driving a net, or "" at the clock port
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set microns [$block getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tap_levels 2
set count 0
foreach pin $macro_pins {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Only leaf buffers beyond the pin face count. The nearest one by distance alone
  # was on the far side of QP bank 1, and its feed was routed 213 um round the macro.
  set macro_box [[$pin getInst] getBBox]
  set west_face [expr {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2}]
  set candidates {}
  foreach buffer [dict values $leaf_buffers] {
    lassign [$buffer getLocation] buffer_x buffer_y
    if {$west_face ? $buffer_x < [$macro_box xMin] : $buffer_x > [$macro_box xMax]} {
      lappend candidates [list [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}] $buffer]
    }
  }
  lassign [lindex [lsort -real -index 0 $candidates] 0] distance nearest

  # Up the tree from the leaf, to the buffer whose input net is tapped. A pin more than
  # 60 um from its leaf is fed one level higher again: the feeds of QP banks 0 and 2
  # (83.4 and 71.2 um) came 115 and 118 ps late at global route in run grt_7.
  set levels [expr {$distance > 60 * $microns ? $tap_levels + 1 : $tap_levels}]
  set anchor $nearest
  for {set level 1} {$level < $levels} {incr level} {
    set above [net_driver [[$anchor findITerm A] getNet]]
    if {$above eq "" || ![string match BUF* [[$above getMaster] getName]]} break
    set anchor $above
  }
  set tap [[$anchor findITerm A] getNet]

  lassign [$nearest getLocation] anchor_x anchor_y
  set head [odb::dbInst_create $block $macro_buffer clock_macro_$count]
  set feed [odb::dbNet_create $block clock_macro_feed_$count]
  $feed setSigType CLOCK
  [$head findITerm A] connect $tap
  [$head findITerm Y] connect $feed
  $head setLocation $anchor_x $anchor_y
  $head setPlacementStatus PLACED

  # Relay just beyond the pin-face halo
  set relay_x [expr {$west_face ? [$macro_box xMin] - 12 * $microns : [$macro_box xMax] + 12 * $microns}]
  set relay [odb::dbInst_create $block $macro_buffer clock_macro_relay_$count]
  set net [odb::dbNet_create $block clock_macro_net_$count]
  $net setSigType CLOCK
  [$relay findITerm A] connect $feed
  [$relay findITerm Y] connect $net
  $pin connect $net
  $relay setLocation $relay_x $y
  $relay setPlacementStatus PLACED
  puts [format "Clock macro: %s from %s (%d levels above leaf %s, %.1f um from the pin) by clock_macro_%d" \
    [[$pin getInst] getName] [$tap getName] $level [$nearest getName] [expr {$distance / double($microns)}] $count]
  incr count
}
global_connect
detailed_placement

# Gated branches are trimmed to the latest one, so the port registers in them clock
# close to the tree's mean arrival
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source flow/clock_balance.tcl
source flow/macro_trim.tcl
trim_macro_clocks -placement 30 clock_macro_trim
detailed_placement

# Port budgets now count from the tree's mean arrival, which is measured with wire
# estimates, so parasitics come before the constraints
estimate_parasitics -placement
timing_setup
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup is repaired at the slow corner and hold at the fast one. The margin leaves room
# for the wire estimate's error against extraction. One setup call only: on rtl_13 the
# first took 54 minutes (-129.8 to -32.5 ps) and the second had not ended after two
# hours, so what is left goes to the repair after routing.
repair_timing -setup

# Hold repair may use the platform's delay cells (HB1xp67 to HB4xp67, LVT and RVT),
# which the xp pattern bars from synthesis. With buffers alone it took 23,129 cells
# in run cts_11.
unset_dont_use {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 5

# What that leaves is almost all scan-in pins whose launch register also starts a
# setup-critical path, which the repair guards. A buffer before a scan-in pin delays
# only the shift path, so these are repaired with the guard off. Every other hold
# check is set aside for this pass, since with the guard off it strung seven hold
# buffers into a QP-state macro's address, 116 ps short of setup.
set other_ends [get_pins -of_objects [all_registers] -filter "direction == input && name != SI && name != SE && name != CLK && name != clk"]
set_false_path -hold -to $other_ends
repair_timing -hold -hold_margin 5 -allow_setup_violations

# Every hold check is back before the legalization and the reports. A second read_sdc
# would keep the exception, so it is removed by name.
unset_path_exceptions -hold -to $other_ends
timing_setup
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# Trunk nets (every load a clock buffer, inverter or gate) and the macro feeds run on M5
# to M7 at twice the minimum spacing, which keeps their coupling below the M5 estimate
# that the tree was balanced on. Leaf nets keep the default rule and layers.
create_ndr -name clock_trunk \
  -width {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.04 M9 0.04} \
  -spacing {M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.048 M6 0.064 M7 0.064 M8 0.04 M9 0.04}
set trunk_count 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set trunk 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|INV|ICG|CKINV)} [$master getName]]} {
      set trunk 0
      break
    }
  }
  if {$trunk && $loads} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_count
  }
}
puts "Clock trunk: $trunk_count nets on the clock_trunk rule"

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
