# OpenROAD session set-up shared by every stage
source flow/settings.tcl
source flow/libraries.tcl
set_thread_count $threads
file mkdir $build_dir/reports

# Views: the slow corner up to placement, slow for setup and fast for hold once the
# tree is built (a stage sets both_corners before it sources this file), and one
# named corner for each timing view (view_corner)
source $platform_dir/liberty_suppressions.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists view_corner]} {
  foreach lib [concat [set ${view_corner}_libs] $macro_libs] {
    read_liberty $lib
  }
} elseif {[info exists both_corners]} {
  define_corners slow fast
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $fast_libs $macro_libs] {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib [concat $slow_libs $macro_libs] {
    read_liberty $lib
  }
}

proc load_stage {stage} {
  global build_dir
  read_db $build_dir/$stage.odb
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
}

# Constraints and parasitic estimates, once a design is loaded
proc timing_setup {} {
  global platform_dir dont_use
  read_sdc constraints/func.sdc

  # The flow leaves scan_en free so that its tree is buffered and shift paths get hold
  # repair. Its paths to every SE pin and clock gate test enable are timed in shift
  # mode, with the 5 ns scan budget at the 10 ns shift clock and against the clock of
  # each endpoint, so only their setup is cut here rather than held to the core period.
  # Their hold does not depend on the period and is repaired with the rest.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  # The reg_clk chain's hold, as shift times it, needs the delay on reg_clk as well
  set_input_delay -clock reg_clk -min 0 -add_delay [get_ports scan_en]
  # The delay on clk paired with the reg_clk registers describes no path, as in shift
  set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
  # The same for the delay on reg_clk paired with the clk registers
  set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

  # Slew repair alone strings high-fanout nets into long chains, so fanout is capped
  set_max_fanout 32 [current_design]

  source $platform_dir/setRC.tcl

  # The platform's clock wire estimate is M2-like. The tree runs on M5.
  set_wire_rc -clock -layer M5
  set_dont_use $dont_use
}

# Electrical repair. repair_design skips the nets that case analysis holds constant,
# and test_mode holds the reset bypass nets constant in both modes, though they switch
# on the tester and must meet the slew limit too. The case is lifted for the repair.
proc repair_electrical {} {
  unset_case_analysis [get_ports test_mode]
  repair_design
  set_case_analysis 0 [get_ports test_mode]
}

# Routing layers need the tracks of a floorplan
proc layer_setup {} {
  global routing_layers
  lassign $routing_layers bottom top
  set_routing_layers -signal $bottom-$top -clock M5-$top
}
