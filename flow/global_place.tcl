# Global placement, port buffers, design repair and scan stitching
source flow/setup.tcl
load_stage pdn
timing_setup
layer_setup

# Staging write data registers beside their macro pairs
source flow/stage_regions.tcl

# Placement is not timing-driven. At 157,000 cells each timing-driven iteration spends
# over 20 minutes rebuffering every net, virtual or not, against 4 minutes for the whole
# placement without it. Timing is repaired after the clock tree instead.
global_placement -density $place_density
fill_stage_fences

# Synthesis leaves one tie cell for every constant of a kind, and the resizer does not
# buffer a tie net, so each load gets a tie cell of its own, placed beside it. Before
# placement the loads have no place, and the ties would land on the die edge.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  set tie_cell [get_lib_cells [file dirname $tie]]
  repair_tie_fanout -separation 0 [get_name [get_property $tie_cell library]]/$tie
}

# Core reset synchronizer at the core's centre. Its output gates the valid and ready of
# every port on the west and east edges, and placed by the rst_n pin in the south-west
# corner its buffer tree reached the east ports 50 ps after their budget. The legalizer
# spreads the cells round the point.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set reset_cells {}
foreach inst [$block getInsts] {
  if {[string match u_core_reset.* [$inst getName]]} {
    lappend reset_cells $inst
  }
}
set stage2 [lsearch -inline -glob [lmap inst $reset_cells {$inst getName}] *stage2*]
set reset_net [[[$block findInst $stage2] findITerm QN] getNet]
foreach load [$reset_net getITerms] {
  if {[$load isInputSignal] && ![is_flop [$load getInst]]} {
    lappend reset_cells [$load getInst]
  }
}
foreach inst $reset_cells {
  $inst setLocation $centre_x $centre_y
}
puts "Core reset: [llength $reset_cells] cells moved to the core's centre"

estimate_parasitics -placement
buffer_ports
repair_electrical

source flow/scan_stitch.tcl

# The chains add long wires to the scan pins and between bands
estimate_parasitics -placement
repair_electrical

# Setup repair on the placed netlist with ideal clocks, so that placed timing is
# judged on sized gates and buffer trees rather than on unsized repair buffers.
# CI skips it (REPAIR_TIMING=0), since it judges constraints and legality only.
if {$repair_timing} {
  repair_timing -setup -skip_last_gasp
  report_wns
  report_tns
}

# New buffers and scan cells onto the supplies
global_connect

save_stage global_place
