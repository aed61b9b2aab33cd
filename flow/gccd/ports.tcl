# Ports mid-south and mid-north over the top region's pin channels, on alternate layers
# so that neighbours on one layer stand two pitches apart

set site 0.48
set center [expr {round((($region_x0 + $region_x1) / 2.0) / $site) * $site}]
set placed_ports {}
foreach {edge bases} [list south $south_ports north $north_ports] {
  set names {}
  foreach base $bases {
    lappend names {*}[port_bits $base]
  }
  set y [expr {$edge eq "south" ? 0 : $die_height}]
  set x [expr {$center - ([llength $names] / 2) * $pin_pitch}]
  set layer_index 0
  foreach name $names {
    place_pin -pin_name $name -layer [lindex $pin_layers $layer_index] -location [list $x $y] \
      -pin_size {0.2 1.0} -force_to_die_boundary
    lappend placed_ports $name
    set layer_index [expr {($layer_index + 1) % [llength $pin_layers]}]
    set x [expr {$x + $pin_pitch}]
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed_ports [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}
