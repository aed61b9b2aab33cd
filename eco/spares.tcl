# Spare cells of the kit-update ECO, in clusters for later metal-only changes

# Cluster mix and grid
# Every spare of a cluster must reach the farthest point of its grid cell, half of both
# pitches away, within 293 um at 155 MHz. Legalization among the locked cells spreads a
# cluster by up to 60 um, so 70 um of the reach are kept for that.
set spare_reach 293.0
set spare_spread 70.0
set spare_grids [dict create gccd_lane {7 7} gccd {5 7}]
set spare_mix {
  sg13g2_sdfrbpq_1 2
  sg13g2_nand2_1 2
  sg13g2_nor2_1 2
  sg13g2_inv_1 2
  sg13g2_a21oi_1 1
  sg13g2_o21ai_1 1
  sg13g2_mux2_2 1
  sg13g2_and2_1 1
  sg13g2_or2_1 1
  sg13g2_buf_1 1
}
set spare_tie_cell sg13g2_tielo
set spare_tie_fanout 8
set spare_control_patterns [dict create \
  gccd_lane {u_ctrl.*} \
  gccd {u_dispatch.* u_collect.* u_apb_regs.*}]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set region [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

# Region
# At the top the clusters stay between the lanes, since a lane takes no top-level cell.
set lane_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    set box [$inst getBBox]
    lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$design eq "gccd"} {
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set west [$core xMin]
  set east [$core xMax]
  foreach box $lane_boxes {
    lassign $box x0 y0 x1 y1
    if {$x1 <= $middle} {
      set west [expr {max($west, $x1)}]
    } elseif {$x0 >= $middle} {
      set east [expr {min($east, $x0)}]
    }
  }
  if {[llength $lane_boxes] == 0 || $west >= $east} {
    error "no top region between the lanes"
  }
  lset region 0 $west
  lset region 2 $east
}

# Blockages: the SRAMs with their halo, and the lanes
set halo [expr {round($sram_halo * $dbu)}]
set blockages $lane_boxes
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    set box [$inst getBBox]
    lappend blockages [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc spare_blocked {x y} {
  foreach box $::blockages {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      return 1
    }
  }
  return 0
}

# A point in a blockage moves to the nearest free point just outside one of its edges.
proc spare_free_point {x y} {
  lassign $::region rx0 ry0 rx1 ry1
  set margin [expr {round(5.0 * $::dbu)}]
  set best {}
  set best_distance {}
  foreach box $::blockages {
    lassign $box x0 y0 x1 y1
    if {!($x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1)} {
      continue
    }
    foreach candidate [list [list [expr {$x0 - $margin}] $y] [list [expr {$x1 + $margin}] $y] \
                            [list $x [expr {$y0 - $margin}]] [list $x [expr {$y1 + $margin}]]] {
      lassign $candidate cx cy
      if {$cx < $rx0 + $margin || $cx > $rx1 - $margin || $cy < $ry0 + $margin || $cy > $ry1 - $margin} {
        continue
      }
      if {[spare_blocked $cx $cy]} {
        continue
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq {}} {
    return [list $x $y]
  }
  return $best
}

# Grid points
lassign $region rx0 ry0 rx1 ry1
lassign [dict get $spare_grids $design] columns rows
set pitch_x [expr {($rx1 - $rx0) / double($columns)}]
set pitch_y [expr {($ry1 - $ry0) / double($rows)}]
puts [format "spares: grid of %d x %d over %.2f x %.2f um, pitch %.2f x %.2f um" $columns $rows \
  [expr {($rx1 - $rx0) / double($dbu)}] [expr {($ry1 - $ry0) / double($dbu)}] \
  [expr {$pitch_x / $dbu}] [expr {$pitch_y / $dbu}]]
set cover [expr {round(($spare_reach - $spare_spread) * $dbu)}]
if {($pitch_x + $pitch_y) / 2.0 > $cover} {
  error "the spare grid's pitch leaves less than $spare_spread um of the reach for a cluster's spread"
}
set cluster_points {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round($rx0 + ($column + 0.5) * $pitch_x)}]
    set y [expr {round($ry0 + ($row + 0.5) * $pitch_y)}]
    lassign [spare_free_point $x $y] x y
    set crowded 0
    foreach point $cluster_points {
      lassign [lindex $point 1] other_x other_y
      if {abs($other_x - $x) < $pitch_x / 3 && abs($other_y - $y) < $pitch_y / 3} {
        set crowded 1
      }
    }
    if {!$crowded} {
      lappend cluster_points [list grid [list $x $y]]
    }
  }
}

# Control logic
# Four more clusters stand a quarter pitch from the middle of each control module's registers,
# which halves the pitch there.
set quarter [expr {round(max($pitch_x, $pitch_y) / 4)}]
foreach pattern [dict get $spare_control_patterns $design] {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]] && [string match sg13g2_*df* [[$inst getMaster] getName]]} {
      set box [$inst getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr count
    }
  }
  if {$count == 0} {
    error "no registers match the control pattern $pattern"
  }
  set cx [expr {$sum_x / $count}]
  set cy [expr {$sum_y / $count}]
  puts [format "spares: %d registers of %s around (%.1f, %.1f) um" $count $pattern \
    [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
  foreach {dx dy} {-1 -1 1 -1 -1 1 1 1} {
    lappend cluster_points [list [string trimright $pattern .*] \
      [spare_free_point [expr {$cx + $dx * $quarter}] [expr {$cy + $dy * $quarter}]]]
  }
}

# Cells out of reach
# A grid point moved off an SRAM can leave cells of the design out of reach, such as those in
# the top's north channel. One more cluster goes to the farthest of them until none is left.
set design_points {}
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![string match CORE* [$cell getType]] || [$cell isFiller]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x >= $rx0 && $x < $rx1} {
    lappend design_points $x $y
  }
}
set nearest [lrepeat [expr {[llength $design_points] / 2}] 1e30]
set added $cluster_points
while {$added ne {}} {
  foreach point $added {
    lassign [lindex $point 1] px py
    set index 0
    foreach {x y} $design_points {
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$distance < [lindex $nearest $index]} {
        lset nearest $index $distance
      }
      incr index
    }
  }
  set added {}
  set farthest -1
  set farthest_distance $cover
  set index 0
  foreach distance $nearest {
    if {$distance > $farthest_distance} {
      set farthest $index
      set farthest_distance $distance
    }
    incr index
  }
  if {$farthest >= 0} {
    set point [list reach [spare_free_point [lindex $design_points [expr {2 * $farthest}]] \
      [lindex $design_points [expr {2 * $farthest + 1}]]]]
    lappend cluster_points $point
    lappend added $point
  }
}

# Cells of each cluster
# Every input goes to a tie cell, at most spare_tie_fanout inputs to each, the kit's fanout
# limit. Clock pins are tied too, so the frozen tree gets no new sink. Outputs stay open.
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set row_orients [dict create]
foreach row [$block getRows] {
  dict set row_orients [lindex [$row getOrigin] 1] [$row getOrient]
}
set plan_file [open $build_dir/spares_plan.txt w]
puts $plan_file "# reach and spread (um), the region's corners (um), then a line a cluster: name, kind,"
puts $plan_file "# x and y (um), then each master and its count, ties last"
puts $plan_file [format "reach %.1f spread %.1f region %.2f %.2f %.2f %.2f" $spare_reach $spare_spread \
  {*}[lmap value $region {expr {$value / double($dbu)}}]]
set spare_insts {}
set spare_nets {}
set spare_area 0.0
set cluster 0
foreach point $cluster_points {
  lassign $point kind location
  lassign $location x y
  set name [format "spare_%02d" $cluster]

  set cells {}
  foreach {cell_name count} $spare_mix {
    for {set index 0} {$index < $count} {incr index} {
      set short [string range $cell_name 7 end]
      lappend cells [odb::dbInst_create $block [master $cell_name] "${name}_${short}_$index"]
    }
  }
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie_index [llength $ties]
    set tie [odb::dbInst_create $block [master $spare_tie_cell] "${name}_tie_$tie_index"]
    set net [odb::dbNet_create $block "${name}_tie_net_$tie_index"]
    foreach iterm [$tie getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
    lappend spare_nets $net
  }

  # A compact block of rows at the point, which legalization then spreads into free sites
  set members [concat $cells $ties]
  set block_width [expr {round(40.0 * $dbu)}]
  set left [expr {$x - $block_width / 2}]
  set base_y [expr {$ry0 + (($y - $ry0) / $row_height) * $row_height}]
  set cursor $left
  set row_offset 0
  foreach inst $members {
    set width [[$inst getMaster] getWidth]
    if {$cursor + $width > $left + $block_width} {
      set cursor $left
      set row_offset [expr {$row_offset > 0 ? -$row_offset : 1 - $row_offset}]
    }
    set row_y [expr {$base_y + $row_offset * $row_height}]
    if {[dict exists $row_orients $row_y]} {
      $inst setOrient [dict get $row_orients $row_y]
    }
    $inst setLocation $cursor $row_y
    $inst setPlacementStatus PLACED
    set cursor [expr {$cursor + $width}]
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * double([[$inst getMaster] getHeight])}]
  }
  set spare_insts [concat $spare_insts $members]

  set line [format "%s %s %.2f %.2f" $name $kind [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  foreach {cell_name count} $spare_mix {
    append line " $cell_name $count"
  }
  append line " $spare_tie_cell [llength $ties]"
  puts $plan_file $line
  incr cluster
}
close $plan_file

# Repair and the router's clean-up must leave the spares and their tie nets as they are.
set_dont_touch [get_cells [lmap inst $spare_insts {$inst getName}]]
set_dont_touch [get_nets [lmap net $spare_nets {$net getName}]]
puts [format "spares: %d clusters, %d spare cells and %d tie cells, %.1f um2" $cluster \
  [expr {[llength $spare_insts] - [llength $spare_nets]}] [llength $spare_nets] [expr {$spare_area / $dbu / $dbu}]]
