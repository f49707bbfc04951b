# Scan shift mode of sundress_rre (ps, fF)

# Clocks, both at the 100 MHz shift rate
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 36 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# scan_en stays a timed input here, so its tree to every SE pin and clock gate test
# enable is checked against the scan budget below
# Test mode bypasses the reset synchronizers so the tester controls both resets
set_case_analysis 1 [get_ports test_mode]
# The shift procedure holds rst_n released. With scan_en high no flop reads the reset, and
# through the bypass it would only gate ready and valid outputs that the tester does not strobe.
set_case_analysis 1 [get_ports rst_n]

source constraints/common.sdc
source /opt/signoff/sdc.tcl

# Core clock ports, half the shift cycle outside
set on_clk [at_mean_arrival clk]
set clk_inputs [concat $west_inputs $east_inputs $pwb_inputs $scan_inputs_clk $test_inputs [get_ports rst_n]]
set clk_outputs [concat $west_outputs $east_outputs $pwb_outputs $scan_outputs_clk]
set_input_delay {*}$on_clk -max 5000 $clk_inputs
set_input_delay {*}$on_clk -min 0 $clk_inputs
set_output_delay {*}$on_clk -max 5000 $clk_outputs
set_output_delay {*}$on_clk -min 0 $clk_outputs

# Register clock ports
set on_reg_clk [at_mean_arrival reg_clk]
set reg_clk_inputs [concat $reg_inputs $scan_inputs_reg_clk [get_ports reg_rst_n]]
set reg_clk_outputs [concat $reg_outputs $scan_outputs_reg_clk]
set_input_delay {*}$on_reg_clk -max 5000 $reg_clk_inputs
set_input_delay {*}$on_reg_clk -min 0 $reg_clk_inputs
set_output_delay {*}$on_reg_clk -max 5000 $reg_clk_outputs
set_output_delay {*}$on_reg_clk -min 0 $reg_clk_outputs

# Crossings
# The chains never mix clocks, so only functional crossings remain, bounded as in functional mode
set_max_delay 1185 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Back from the core, bounded the same way
set_max_delay 1185 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
# scan_en also reaches the SE pins and clock gates of the reg_clk chain. Those paths
# cross from clk, where the 1.185 ns bound above is shorter than the 5 ns the tester
# takes outside, so they are bounded by the shift period, which leaves 5 ns inside as
# on clk. Their hold falls under the crossing's false path.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
