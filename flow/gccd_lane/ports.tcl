# Near ports on the east edge and their far twins on the west edge at the same heights, so
# that a hop between neighbouring lanes runs straight across the channel. Mirrored lanes keep
# the heights. Control and scan ports sit mid-north, between the north banks.

set side_pins {}
foreach base $near_ports {
  lappend side_pins {*}[port_bits $base]
}

# Band between the bank halos
set bank_height [expr {[[[ord::get_db] findMaster $sram_master] getHeight] / double($dbu)}]
set band_low [expr {$core_y0 + $bank_height + $sram_halo}]
set band_high [expr {$core_y1 - $bank_height - $sram_halo}]
set span [expr {([llength $side_pins] - 1) * $pin_side_pitch}]
if {$span > $band_high - $band_low} {
  error "[llength $side_pins] side ports need $span um, the band has [expr {$band_high - $band_low}] um"
}
set track 0.42
set first_y [expr {round((($band_low + $band_high - $span) / 2.0) / $track) * $track}]

set placed_ports {}
set y $first_y
foreach near $side_pins {
  regsub {^near_} $near far_ far
  place_pin -pin_name $near -layer $pin_side_layer -location [list $die_width $y] \
    -pin_size {1.0 0.2} -force_to_die_boundary
  place_pin -pin_name $far -layer $pin_side_layer -location [list 0 $y] \
    -pin_size {1.0 0.2} -force_to_die_boundary
  lappend placed_ports $near $far
  set y [expr {$y + $pin_side_pitch}]
}

set north_pins {}
foreach base $north_ports {
  lappend north_pins {*}[port_bits $base]
}
set clock_index [lsearch -exact $north_pins clk]
set site 0.48
set center [expr {round(($die_width / 2.0) / $site) * $site}]
set x [expr {$center - $clock_index * $pin_north_pitch}]
foreach name $north_pins {
  place_pin -pin_name $name -layer $pin_north_layer -location [list $x $die_height] \
    -pin_size {0.2 1.0} -force_to_die_boundary
  lappend placed_ports $name
  set x [expr {$x + $pin_north_pitch}]
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $placed_ports [$bterm getName]] < 0} {
    error "port [$bterm getName] has no place in the floorplan"
  }
}
