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

# scan_en on both clocks
# It also reaches the SE pins and clock gate test enables of the reg_clk chain, so the
# tester's budget is given against reg_clk as well
set_input_delay {*}$on_reg_clk -max 5000 -add_delay [get_ports scan_en]
set_input_delay {*}$on_reg_clk -min 0 -add_delay [get_ports scan_en]
# The tester times scan_en against the clock of each chain it shifts, so each endpoint
# is timed, setup and hold, against the delay on its own clock. The delay on clk paired
# with the reg_clk registers describes no path, so that pairing alone is cut.
set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks reg_clk]
# The same for the delay on reg_clk paired with the clk registers
set_false_path -from [get_clocks reg_clk] -through [get_ports scan_en] -to [get_clocks clk]

# Crossings
# The chains never mix clocks, so only functional crossings remain, bounded as in functional mode
set_max_delay 1185 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
# Back from the core, bounded the same way
set_max_delay 1185 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
# No hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
