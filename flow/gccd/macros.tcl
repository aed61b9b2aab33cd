# Lanes, two on either side of the top region
set lanes [instances_of $lane_master]
if {[llength $lanes] != [llength $lane_orientations]} {
  error "expected [llength $lane_orientations] instances of $lane_master, found [llength $lanes]"
}
set lane_cell [[lindex $lanes 0] getMaster]
set lane_width [expr {[$lane_cell getWidth] / double($dbu)}]
set lane_height [expr {[$lane_cell getHeight] / double($dbu)}]
if {$core_y0 + $lane_height > $core_y1} {
  error "lanes of $lane_height um leave no north channel"
}
set region_x0 [expr {$lane_edge_gap + 2 * $lane_width + $lane_channel}]
set region_x1 [expr {$die_width - $region_x0}]
set lane_x [list $lane_edge_gap [expr {$lane_edge_gap + $lane_width + $lane_channel}] \
  $region_x1 [expr {$region_x1 + $lane_width + $lane_channel}]]
puts [format "top region from %.2f to %.2f um" $region_x0 $region_x1]

set macro_keepouts {}
foreach lane $lanes x $lane_x orientation $lane_orientations {
  place_macro -macro_name [$lane getName] -location [list $x $core_y0] -orientation $orientation -exact
  $lane setPlacementStatus FIRM
  puts [format "lane %s at (%.2f, %.2f) %s" [$lane getName] $x $core_y0 $orientation]
}

# SRAMs, below the north channel like the lanes
set region_y1 [expr {$core_y0 + $lane_height}]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram getWidth] / double($dbu)}]
set sram_height [expr {[$sram getHeight] / double($dbu)}]
set placed {}
foreach {group place} $sram_groups {
  lassign $place pattern edge
  set members [lsearch -all -inline -glob [lmap inst [instances_of $sram_master] {$inst getName}] $pattern]
  if {[llength $members] != [llength $sram_pair_slots]} {
    error "expected [llength $sram_pair_slots] $group SRAMs ($pattern), found [llength $members]"
  }
  foreach name $members slot $sram_pair_slots {
    lassign $slot side position
    set x [expr {$side eq "west" ? $region_x0 + $sram_side_gap : $region_x1 - $sram_side_gap - $sram_width}]
    if {$edge eq "south"} {
      set y [expr {$core_y0 + ($position eq "upper" ? $sram_height + $sram_pair_channel : 0)}]
    } else {
      set y [expr {$region_y1 - $sram_height - ($position eq "lower" ? $sram_height + $sram_pair_channel : 0)}]
    }
    # R0 turns the pins south, MX north, towards the pair's channel
    set orientation [expr {$position eq "lower" ? "MX" : "R0"}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    lappend macro_keepouts $inst $sram_halo
    lappend placed $name
    puts [format "%s SRAM %s at %s %s (%.2f, %.2f) %s" $group $name $side $position $x $y $orientation]
  }
}
if {[llength $placed] != [llength [instances_of $sram_master]]} {
  error "SRAMs outside the staging and reorder groups"
}
