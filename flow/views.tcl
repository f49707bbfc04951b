# Hand-off views of the final database at one corner: Liberty, and at the slow corner
# also SPEF, the abstract LEF, netlist, SDC and pin order. Each corner runs in a
# session of its own, because with several corners loaded the fast view takes the
# slow clock-to-output.
set view_corner $::env(VIEW_CORNER)
source flow/setup.tcl
load_stage final
set ::clock_tree_built 1
set ::timing_view 1
timing_setup
set_propagated_clock [all_clocks]

# Pin order for the neighbours: each port with its edge, layer and centre, along each
# edge. Supply pins lie on the M9 straps over the block (edge top).
proc write_pin_order {path} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {[$bterm getSigType] in {POWER GROUND}} {
          set edge top
          set along $x
        } elseif {[$box xMin] <= [$die xMin]} {
          set edge west
          set along $y
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
          set along $y
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
          set along $x
        } else {
          set edge north
          set along $x
        }
        lappend rows [list $edge $along [$bterm getName] [string tolower [$bterm getIoType]] \
          [[$box getTechLayer] getName] [format %.3f [expr {double($x) / $scale}]] \
          [format %.3f [expr {double($y) / $scale}]]]
      }
    }
  }
  set file [open $path w]
  puts $file "edge,port,direction,layer,x_um,y_um"
  foreach row [lsort -index 0 [lsort -integer -index 1 $rows]] {
    lassign $row edge along name direction layer x y
    puts $file "$edge,$name,$direction,$layer,$x,$y"
  }
  close $file
}

set views $build_dir/views
file mkdir $views
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${design}_${view_corner} $views/${design}_${view_corner}.lib

if {$view_corner eq "slow"} {
  write_spef $views/$design.spef
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_sdc -no_timestamp $views/$design.sdc
  write_verilog $views/$design.v
  write_pin_order $views/${design}_pins.csv
}
