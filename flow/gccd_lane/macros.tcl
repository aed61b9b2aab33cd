# Banks in name order take the slots in order. Every bank has its pins on one long edge,
# which R0 turns south and MX north, towards the logic band.
set banks [instances_of $sram_master]
if {[llength $banks] != [dict size $sram_slots]} {
  error "expected [dict size $sram_slots] instances of $sram_master, found [llength $banks]"
}

set macro_keepouts {}
foreach bank $banks {slot place} $sram_slots {
  lassign $place side edge orientation
  set master [$bank getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {$side eq "west" ? $core_x0 : $core_x1 - $width}]
  set y [expr {$edge eq "south" ? $core_y0 : $core_y1 - $height}]
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation -exact
  $bank setPlacementStatus FIRM
  lappend macro_keepouts $bank $sram_halo
  puts [format "bank %s at %s (%.2f, %.2f) %s" [$bank getName] $slot $x $y $orientation]
}
