# Floorplan: outline, macros, keep-outs, pins and taps
source flow/setup.tcl
read_verilog $build_dir/synth.v
link_design $design

# ABC strings high-fanout nets into linear chains of buffers, about 1 ns on the
# widest ones. They go here, and repair_design builds trees after placement.
remove_buffers

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set db [ord::get_db]

proc master {name} {
  global db
  set found [$db findMaster $name]
  if {$found eq "NULL"} {
    error "no master $name"
  }
  return $found
}

proc area_um2 {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# Areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} {
    set macro_area [expr {$macro_area + [area_um2 $cell]}]
    continue
  }
  set cell_area [expr {$cell_area + [area_um2 $cell]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$cell getName] -> drive vt]} {
    set scan_area [expr {$scan_area + [area_um2 [master SDFHx${drive}_ASAP7_75t_$vt]] - [area_um2 $cell]}]
    incr flops
  }
}

# Frozen outline. The core must hold cells, scan growth, taps and macros near the
# target utilization, which is checked once taps and scan flops are in.
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
puts [format "Floorplan: cells %.0f um2, scan %.0f um2 (%d flops), macros %.0f um2" \
  $cell_area $scan_area $flops $macro_area]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# Macro rows
set core_left $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_bottom $core_margin
set core_top [expr {$die_height - $core_margin}]
set channel_east [lindex $channel 1]

proc find_macro {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "macro instance $name not found"
  }
  return $inst
}

proc macro_size {name} {
  global dbu
  set cell [[find_macro $name] getMaster]
  return [list [expr {double([$cell getWidth]) / $dbu}] [expr {double([$cell getHeight]) / $dbu}]]
}

# Pins of every macro are on its west face in R0, so MY turns them east
proc pin_side {orientation} {
  return [expr {$orientation eq "MY" ? "east" : "west"}]
}

proc group_width {group} {
  lassign $group name column share columns
  set width 0.0
  foreach stack $columns {
    set widest 0.0
    foreach macro $stack {
      set widest [expr {max($widest, [lindex [macro_size [lindex $macro 0]] 0])}]
    }
    set width [expr {$width + $widest}]
  }
  return [expr {$width + $column * ([llength $columns] - 1)}]
}

# Keep-out on one side of a group, taken from the outer macro column
proc side_halo {group side} {
  global macro_halo pin_face_halo
  set columns [lindex $group 3]
  set stack [lindex $columns [expr {$side eq "west" ? 0 : "end"}]]
  set orientation [lindex [lindex $stack 0] 1]
  return [expr {[pin_side $orientation] eq $side ? $pin_face_halo : $macro_halo}]
}

proc check_row {row_name row} {
  global core_right channel_east
  set needed 0.0
  set previous {}
  foreach group $row {
    set needed [expr {$needed + [group_width $group]}]
    if {$previous ne {}} {
      set needed [expr {$needed + [side_halo $previous east] + [side_halo $group west]}]
    }
    set previous $group
  }
  set needed [expr {$needed + [side_halo $previous east]}]
  set free [expr {$core_right - $channel_east}]
  puts [format "Floorplan: %s row needs %.1f um of %.1f um east of the channel" $row_name $needed $free]
  if {$needed > $free} {
    error "$row_name macro row does not fit"
  }
}

# Group positions: each at its share of the free width, moved against its west
# neighbour's keep-out when the strip between them would be too narrow for taps,
# then pulled west where the row would run past the core.
proc row_positions {row} {
  global core_right channel_east edge_gap_min
  set free [expr {$core_right - $channel_east}]
  set positions {}
  set previous {}
  foreach group $row {
    set x [expr {$channel_east + [lindex $group 2] * $free}]
    if {$previous ne {}} {
      set closest [expr {[lindex $positions end] + [group_width $previous] + [side_halo $previous east] + [side_halo $group west]}]
      if {$x < $closest + $edge_gap_min} {
        set x $closest
      }
    }
    lappend positions $x
    set previous $group
  }
  set limit [expr {$core_right - [side_halo $previous east]}]
  for {set i [expr {[llength $row] - 1}]} {$i >= 0} {incr i -1} {
    set group [lindex $row $i]
    set x [expr {min([lindex $positions $i], $limit - [group_width $group])}]
    lset positions $i $x
    set limit [expr {$x - [side_halo $group west]}]
    if {$i > 0} {
      set limit [expr {$limit - [side_halo [lindex $row $i-1] east]}]
    }
  }
  if {[lindex $positions 0] < $channel_east} {
    error "macro row does not fit east of the channel"
  }
  return $positions
}

# Macro pins are on M4, so the bottom edge sits on the M4 track pitch (0.048 um)
# and the left edge on the site pitch (0.054 um).
proc place_row {row edge} {
  global core_top core_bottom dbu
  foreach group $row x [row_positions $row] {
    lassign $group name column share columns
    foreach stack $columns {
      set widest 0.0
      set limit [expr {$edge eq "north" ? $core_top : $core_bottom}]
      foreach macro $stack {
        lassign $macro name orientation
        lassign [macro_size $name] width height
        set widest [expr {max($widest, $width)}]
        if {$edge eq "north"} {
          set lower [expr {floor(($limit - $height) / 0.048 + 1e-6) * 0.048}]
          set limit $lower
        } else {
          set lower [expr {ceil($limit / 0.048 - 1e-6) * 0.048}]
          set limit [expr {$lower + $height}]
        }
        set left [expr {ceil($x / 0.054 - 1e-6) * 0.054}]
        set inst [find_macro $name]
        $inst setOrient $orientation
        $inst setLocation [expr {round($left * $dbu)}] [expr {round($lower * $dbu)}]
        $inst setPlacementStatus FIRM
      }
      set x [expr {$x + $widest + $column}]
    }
  }
}

check_row north $north_row
check_row south $south_row
place_row $north_row north
place_row $south_row south

# Macros stay where they are from here on
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "Floorplan: %-40s %-3s x %7.2f to %7.2f, y %7.2f to %7.2f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}] \
      [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
  }
}

# Keep-outs. Rows are cut over the macro halo. The rest of the pin face halo is a soft
# blockage, so the placer leaves it free and hold buffers can still be legalized into it.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
set edge_gaps 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr {double([$box xMin]) / $dbu}]
  set x1 [expr {double([$box xMax]) / $dbu}]
  set y0 [expr {double([$box yMin]) / $dbu}]
  set y1 [expr {double([$box yMax]) / $dbu}]
  if {[pin_side [$inst getOrient]] eq "east"} {
    set face [list [expr {$x1 + $macro_halo}] $y0 [expr {$x1 + $pin_face_halo}] $y1]
  } else {
    set face [list [expr {$x0 - $pin_face_halo}] $y0 [expr {$x0 - $macro_halo}] $y1]
  }
  set soft [odb::dbBlockage_create $block {*}[lmap value $face {expr {round($value * $dbu)}}]]
  $soft setSoft

  # The placer does not see cut rows, so the hard halo is a blockage too
  set ring [list [expr {max($core_left, $x0 - $macro_halo)}] [expr {max($core_bottom, $y0 - $macro_halo)}] \
    [expr {min($core_right, $x1 + $macro_halo)}] [expr {min($core_top, $y1 + $macro_halo)}]]
  odb::dbBlockage_create $block {*}[lmap value $ring {expr {round($value * $dbu)}}]

  # Gaps to the core edge too narrow for taps
  foreach {gap box} [list \
      [expr {$x0 - $core_left}] [list $core_left $y0 $x0 $y1] \
      [expr {$core_right - $x1}] [list $x1 $y0 $core_right $y1] \
      [expr {$y0 - $core_bottom}] [list $x0 $core_bottom $x1 $y0] \
      [expr {$core_top - $y1}] [list $x0 $y1 $x1 $core_top]] {
    if {$gap > 0.001 && $gap < $edge_gap_min} {
      odb::dbBlockage_create $block {*}[lmap value $box {expr {round($value * $dbu)}}]
      incr edge_gaps
    }
  }
}

# Strips between the back faces of two macros that are too narrow for taps
set macros [lsearch -all -inline -not [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : ""}}] {}]
foreach west $macros {
  foreach east $macros {
    set a [$west getBBox]
    set b [$east getBBox]
    set gap [expr {double([$b xMin] - [$a xMax]) / $dbu}]
    set low [expr {max([$a yMin], [$b yMin])}]
    set high [expr {min([$a yMax], [$b yMax])}]
    if {$gap <= 0 || $high <= $low || [pin_side [$west getOrient]] eq "east" || [pin_side [$east getOrient]] eq "west"} {
      continue
    }
    if {$gap < 2 * $macro_halo + $edge_gap_min} {
      odb::dbBlockage_create $block [$a xMax] $low [$b xMin] $high
      incr edge_gaps
    }
  }
}
puts "Floorplan: $edge_gaps narrow gaps blocked"

# The strip between the staging pairs is blocked up to the top of their halos. Logic
# placed there (skid slots, wire buffers) pulls the pairs' data wires straight across a
# macro, where only M6 runs east-west, and global routing overflowed over both macros
# beside the strip.
set pair_west [find_macro [lindex $south_row 0 3 end 0 0]]
set pair_east [find_macro [lindex $south_row 1 3 0 0 0]]
set strip [list [expr {double([[$pair_west getBBox] xMax]) / $dbu + $macro_halo}] $core_bottom \
  [expr {double([[$pair_east getBBox] xMin]) / $dbu - $macro_halo}] \
  [expr {double(max([[$pair_west getBBox] yMax], [[$pair_east getBBox] yMax])) / $dbu + $macro_halo}]]
set strip_box [lmap value $strip {expr {round($value * $dbu)}}]
odb::dbBlockage_create $block {*}$strip_box

# Its rows are cut as over a macro, so that it gets no taps
lassign $strip_box strip_x0 strip_y0 strip_x1 strip_y1
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $strip_y0 || [$box yMin] >= $strip_y1 || [$box xMax] <= $strip_x0 || [$box xMin] >= $strip_x1} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set pitch [$row getSpacing]
  set row_x0 [$box xMin]
  set row_x1 [$box xMax]
  set row_y [$box yMin]
  odb::dbRow_destroy $row
  set west_sites [expr {($strip_x0 - $row_x0) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $row_x0 $row_y $orientation HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$row_x0 + (($strip_x1 - $row_x0 + $pitch - 1) / $pitch) * $pitch}]
  set east_sites [expr {($row_x1 - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $row_y $orientation HORIZONTAL $east_sites $pitch
  }
}
puts [format "Floorplan: strip between the staging pairs blocked, x %.2f to %.2f, y %.2f to %.2f" {*}[lmap i {0 2 1 3} {lindex $strip $i}]]

# Pins
source flow/pins.tcl

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops
source flow/scan_swap.tcl

# Starting utilization
set used_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set area [area_um2 [$inst getMaster]]
  set used_area [expr {$used_area + $area}]
  if {[[$inst getMaster] getName] eq $tap_cell} {
    set tap_area [expr {$tap_area + $area}]
  }
}
set utilization [expr {$used_area / ($core_width * $core_height)}]
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, taps %.0f um2, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $tap_area [expr {100 * $utilization}]]
if {abs($utilization - $target_utilization) > $utilization_tolerance} {
  error [format "utilization %.1f%% is outside %.0f%% +- %.0f in the frozen outline" \
    [expr {100 * $utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

save_stage floorplan
