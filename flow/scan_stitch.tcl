# Scan stitching by location
# Each clock's scan flops are split into vertical strips of equal count, one strip per chain.
# Where a chain's ports share an edge, the chain runs away from them down the west half of
# its strip and back up the east half; otherwise it runs from the input's edge to the
# output's. Inside a half, flops are taken in bands in alternating directions. A band is as
# tall as the spacing of the flops, whole rows and at least two, so that sparse flops are not
# strung out along long thin bands.

set scan_masters [dict values $scan_twins]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
  if {[llength $clocks] != 1} {
    error "scan flop [$inst getName] has [llength $clocks] clocks"
  }
  set location [$inst getLocation]
  dict lappend flops_by_clock [get_full_name $clocks] [list $inst {*}$location]
}

proc port_edge_y {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "no port $port_name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Bands of flops {inst x y}, in order along y and alternating in x
proc serpentine {flops row_height downward} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set area [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + $row_height) \
    * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + $row_height)}]
  set rows [expr {max(2, round(sqrt(2 * $area / [llength $flops]) / $row_height))}]
  set band_height [expr {$rows * $row_height}]
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [expr {[lindex $flop 2] / $band_height}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  set order {}
  set eastward 1
  foreach key $keys {
    set band [lsort -integer -index 1 [dict get $bands $key]]
    if {!$eastward} {
      set band [lreverse $band]
    }
    lappend order {*}$band
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc connect_net {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# Removes cells left with no loads, such as the tie cell and buffer that held a scan output low
proc remove_unloaded {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        return
      }
    }
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  puts "scan stitch: removed [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        remove_unloaded [$iterm getInst]
      }
    }
  }
}

set die [$block getDieArea]
foreach clock [lsort -unique [lmap chain $scan_chains {lindex $chain 2}]] {
  if {![dict exists $flops_by_clock $clock]} {
    error "no scan flops on clock $clock"
  }
  set flops [lsort -integer -index 1 [dict get $flops_by_clock $clock]]
  set chains [lsearch -all -inline -index 2 $scan_chains $clock]
  set count [llength $chains]
  set total [llength $flops]
  dict unset flops_by_clock $clock

  set index 0
  foreach chain $chains {
    lassign $chain input_port output_port
    set first [expr {($index * $total) / $count}]
    set last [expr {(($index + 1) * $total) / $count - 1}]
    set strip [lrange $flops $first $last]
    incr index

    # Order along the strip
    set input_y [port_edge_y $input_port]
    set output_y [port_edge_y $output_port]
    set height [$die dy]
    set start_north [expr {$input_y > [$die yMin] + $height / 2}]
    if {abs($input_y - $output_y) < $height / 2} {
      set middle [expr {[llength $strip] / 2}]
      set order [concat \
        [serpentine [lrange $strip 0 [expr {$middle - 1}]] $row_height $start_north] \
        [serpentine [lrange $strip $middle end] $row_height [expr {!$start_north}]]]
    } else {
      set order [serpentine $strip $row_height $start_north]
    }

    # A chain may not end on the first stage of a synchronizer
    if {[string match $sync_first_stage_pattern [[lindex $order end 0] getName]]} {
      set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }

    # Connections
    set input_bterm [$block findBTerm $input_port]
    set net [$input_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $input_port]
      $input_bterm connect $net
    }
    set length 0
    set previous {}
    foreach flop $order {
      set inst [lindex $flop 0]
      connect_net [$inst findITerm SCD] $net
      set net [[$inst findITerm Q] getNet]
      if {$previous ne {}} {
        set length [expr {$length + abs([lindex $flop 1] - [lindex $previous 1]) \
          + abs([lindex $flop 2] - [lindex $previous 2])}]
      }
      set previous $flop
    }

    set gate [$block findInst scan_gate_[string map {[ _ ] {}} $output_port]]
    if {$gate eq "NULL"} {
      error "no gate ahead of scan output $output_port"
    }
    set gate_input [$gate findITerm A]
    set old_net [$gate_input getNet]
    connect_net $gate_input $net
    if {$old_net ne "NULL"} {
      set drivers {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend drivers [$iterm getInst]
        }
      }
      foreach driver $drivers {
        remove_unloaded $driver
      }
    }
    puts [format "scan chain %s to %s: %d flops on %s, %.0f um between flops" \
      $input_port $output_port [llength $order] $clock [expr {$length / double($dbu)}]]
  }
}

if {[dict size $flops_by_clock] > 0} {
  error "scan flops on clocks without a chain: [dict keys $flops_by_clock]"
}

# Scan output gates at their pins
# Global placement left each gate somewhere along its net, and the chains reach theirs only
# now, so every gate moves to its pin and the legalizer finds it a place there.
set core [$block getCoreArea]
foreach port_name [port_bits scan_out] {
  set gate [$block findInst scan_gate_[string map {[ _ ] {}} $port_name]]
  if {$gate eq "NULL"} {
    error "no gate ahead of scan output $port_name"
  }
  set pin_box [[$block findBTerm $port_name] getBBox]
  set master [$gate getMaster]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
