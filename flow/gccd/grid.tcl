# Joins between the lanes
# The lanes' Metal5 straps run from edge to edge, so the top draws the same straps in every
# span between them: the die's edge gaps, the lane channels and the top region, where they
# also cross the SRAMs' Metal4 supply stripes. Each span ends exactly on a lane edge, where
# it meets the lane's strap end. Every gap narrower than the top region also gets a
# TopMetal1 strap of each net at its middle, because the regular straps need not fall there.
set metal5 [$tech findLayer Metal5]
set top_metal1 [$tech findLayer TopMetal1]
set lanes [instances_of $lane_master]
set lane_cell [[lindex $lanes 0] getMaster]
set die [$block getDieArea]
set core [$block getCoreArea]
set gap_strap_width [expr {round($tm1_width * $dbu)}]
set gap_strap_pitch [expr {round($gap_strap_spacing * $dbu) + $gap_strap_width}]
set widest_gap [expr {round(2 * $lane_channel * $dbu)}]
set lane_y [lindex [[lindex $lanes 0] getLocation] 1]

# The outer joins stop just past the edge gap's straps.
set outer_reach [expr {($gap_strap_pitch + $gap_strap_width) / 2}]
set first_lane [[lindex $lanes 0] getBBox]
set last_lane [[lindex $lanes end] getBBox]
set span_edges [list [expr {([$core xMin] + [$first_lane xMin]) / 2 - $outer_reach}]]
foreach lane $lanes {
  lappend span_edges [[$lane getBBox] xMin] [[$lane getBBox] xMax]
}
lappend span_edges [expr {([$last_lane xMax] + [$core xMax]) / 2 + $outer_reach}]

foreach net_name {VDD VSS} side {-1 1} {
  set net [$block findNet $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  set straps 0
  foreach mpin [[$lane_cell findMTerm $net_name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] ne "Metal5" || [$box dx] != [$lane_cell getWidth]} {
        continue
      }
      foreach {x0 x1} $span_edges {
        odb::dbSBox_create $wire $metal5 $x0 [expr {$lane_y + [$box yMin]}] \
          $x1 [expr {$lane_y + [$box yMax]}] STRIPE
      }
      incr straps
    }
  }
  if {$straps == 0} {
    error "the lane has no Metal5 straps of $net_name from edge to edge"
  }
  set gap_edges [lreplace [lreplace $span_edges 0 0 [$core xMin]] end end [$core xMax]]
  foreach {x0 x1} $gap_edges {
    if {$x1 - $x0 > $widest_gap} {
      continue
    }
    set center [expr {($x0 + $x1) / 2 + $side * $gap_strap_pitch / 2}]
    odb::dbSBox_create $wire $top_metal1 [expr {$center - $gap_strap_width / 2}] [$die yMin] \
      [expr {$center + $gap_strap_width / 2}] [$die yMax] STRIPE
  }
  puts "$net_name: $straps Metal5 straps joined across [expr {[llength $span_edges] / 2}] spans"
}

# Rails and TopMetal1 straps
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_width -pitch $tm1_pitch \
  -offset $tm1_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name joins -existing
add_pdn_connect -grid joins -layers {Metal5 TopMetal1}

# SRAMs
define_pdn_grid -name srams -macro -cells $sram_master -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid srams -layers {Metal4 Metal5}

pdngen

# Lane straps as pins
# The chip feeds every TopMetal1 strap, the lanes' included, so each lane strap is also a pin
# of the top. The pins lie on the lane's own straps, and the top draws no metal there.
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  foreach lane $lanes {
    set transform [$lane getTransform]
    foreach mpin [[$lane_cell findMTerm $net_name] getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] ne "TopMetal1"} {
          continue
        }
        set rect [$box getBox]
        $transform apply $rect
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $top_metal1 [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
        $pin setPlacementStatus FIRM
      }
    }
  }
}
