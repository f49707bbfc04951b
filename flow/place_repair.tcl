# Second setup repair on the legal placement, with the last-gasp moves, then legalize
source flow/setup.tcl
load_stage place
timing_setup
layer_setup

# Macro outputs drive their loads through a buffer beside the pin once the net spans
# more than 30 um. Unbuffered, a staging read data pin drove 54 fF of routed wire,
# over the pin's 46 fF limit.
set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set loads {}
    set span 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      lassign [$load getAvgXY] found load_x load_y
      set span [expr {max($span, abs($load_x - $pin_x) + abs($load_y - $pin_y))}]
      lappend loads [sta::find_pin [$load getName]]
    }
    if {$span < 30 * $microns || [llength $loads] == 0} continue
    set macro_box [$inst getBBox]
    set center_x [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
    set face_x [expr {$pin_x < $center_x ? $pin_x - 1.0 * $microns : $pin_x + 1.0 * $microns}]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {$face_x / $microns}] [expr {$pin_y / $microns}]] \
      -buffer_name macro_output_$output_buffers -net_name macro_output_net_$output_buffers
    incr output_buffers
  }
}
puts "Place repair: $output_buffers macro outputs buffered"

source flow/clock_gate_split.tcl
detailed_placement
estimate_parasitics -placement
repair_electrical

# The clock gates hang a level or two above the leaf buffers. On the tree of cts_18 their
# clock pins were reached 74 ps before the registers (medians 539 and 614 ps), which ideal
# clocks hide from the gating check on each enable. The gates' clock pins take that
# latency here, so that the enables are repaired with the rest. An ideal latency also
# reaches every register behind a gate, so the registers' own clock pins are set back to
# zero.
set gate_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]
set_clock_latency -75 $gate_clock_pins
set register_clock_pins [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input && is_clock"]
set_clock_latency 0 $register_clock_pins

# The first repair runs before scan stitching has settled the wires and without the
# last-gasp moves. On the legal placement repeated calls recover most of what is left.
# repair_timing gives up once its rate of TNS gain per interval falls, after 1,000
# iterations, even with thousands of endpoints still open, and a new call starts that
# count again. Calls are repeated, at most five, while the worst slack gains 2 ps or
# the TNS 10%.
#
# Once the tree is built, each path's own clock branches take the 5% derate, late at
# launch and early at capture. At the registers' mean insertion of 614 ps (cts_18) less
# about 13 ps of common-path credit that costs some 48 ps, and rtl_21 went from -1.4 ps
# here to -99.3 ps on the tree with 2,608 endpoints failing. Setup is repaired here to a
# margin of 50 ps, where a call takes minutes rather than hours.
set clock_derate_margin 50
set previous_wns [sta::worst_slack -max]
set previous_tns [sta::total_negative_slack -max]
for {set call 1} {$call <= 5} {incr call} {
  repair_timing -setup -setup_margin $clock_derate_margin
  set wns [sta::worst_slack -max]
  set tns [sta::total_negative_slack -max]
  puts [format "Place repair: setup call %d, WNS %.1f ps, TNS %.1f ns" $call $wns [expr {$tns / 1000.0}]]
  if {$wns >= $clock_derate_margin || ($wns - $previous_wns < 2 && $tns < 0.9 * $previous_tns)} break
  set previous_wns $wns
  set previous_tns $tns
}
detailed_placement -max_displacement {100 100}
check_placement -verbose

estimate_parasitics -placement
set reports $build_dir/reports
sta::redirect_file_begin $reports/place_repair_timing.txt
report_wns
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1
sta::redirect_file_end

report_wns
report_tns
report_worst_slack -min

save_stage place_repair
