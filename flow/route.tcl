# Global route, antenna repair and detailed route

source [file join [file dirname [info script]] common.tcl]

# Slow and fast corners
define_corners slow fast
foreach lef [lef_files] {
  require_file $lef
  read_lef $lef
}
foreach corner {slow fast} {
  foreach liberty [liberty_files $corner] {
    require_file $liberty
    read_liberty -corner $corner $liberty
  }
}
require_file $build_dir/5_cts.odb
read_db $build_dir/5_cts.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells

# Diodes at lane edges
# The antenna check here and sign-off's read a lane's abstract differently: with the routed
# lane's view, sign-off found ratios up to 301 at lane scan inputs where the check here found
# none, and the GDS hides the gates behind a lane's inputs from both. Each input of a lane,
# and each gate that a lane drives, gets a diode beside it.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend diode_pins $iterm
    } elseif {[$iterm isOutputSignal]} {
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal] && ![[[$sink getInst] getMaster] isBlock]} {
          lappend diode_pins $sink
        }
      }
    }
  }
}
foreach iterm $diode_pins {
  lassign [$iterm getAvgXY] found x y
  set diode [odb::dbInst_create $block $diode_master "edge_diode_[llength [$block getInsts]]"]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$iterm getNet]
}
if {$diode_pins ne {}} {
  global_connect
  detailed_placement
  puts "[llength $diode_pins] diodes at lane edges"
}

# Layers
# Signals stay within the floorplan's range, below TopMetal1, which carries the grid alone.
# TopMetal2 is the chip's. Crowding Metal2 slows the detailed router most, so it keeps the
# largest reserve.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Global route
# The router stops with an error where demand exceeds the tracks, and the stage stops with it
# before any detailed routing. Gcell edges that exceed only the capacity left by the
# adjustments above still have free tracks; the report lists them, and they are counted here.
proc route_globally {args} {
  global build_dir
  set report $build_dir/6_congestion.rpt
  file delete $report
  if {[catch {global_route {*}$args -congestion_report_file $report} message]} {
    error "global routing overflows the tracks, so detailed routing is not started ($message); see $report"
  }
  set edges 0
  if {[file exists $report]} {
    set report_file [open $report]
    set edges [regexp -all -line {^violation type:} [read $report_file]]
    close $report_file
  }
  puts "global route overflow: 0 edges over the tracks, $edges over the adjusted capacity"
}

route_globally -verbose

# Antennas
repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build_dir/6_antenna_global.rpt

# Repair on global routes
# Legal placement and the new routes take up to half of the hold margin again, so hold
# repair runs a second time on the routes that follow the first. Routing takes most from
# the SRAMs' inputs, whose hold time is long, so during hold repair their clock pins carry
# 0.15 ns of hold uncertainty in place of the specification's 0.05 ns. Sign-off reads the slow
# corner with 12% more wire capacitance than these estimates, so slew and load keep 20% in hand.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] \
  -filter "name == A_CLK"]
estimate_parasitics -global_routing
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -skip_gate_cloning
foreach round {1 2} {
  estimate_parasitics -global_routing
  set_clock_uncertainty -hold 0.15 $sram_clock_pins
  repair_timing -hold -hold_margin 0.1
  unset_clock_uncertainty -hold $sram_clock_pins
  global_route -start_incremental
  detailed_placement
  route_globally -end_incremental
}

# Timing on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Detailed route
# Nets that still break an antenna rule get diodes and one more route.
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -output_drc $build_dir/6_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route {*}$route_options
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route {*}$route_options
}

set drc_file [open $build_dir/6_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "router DRC violations: $violations"

# Checks
check_antennas -report_file $build_dir/6_antenna.rpt
report_design_area

write_db $build_dir/6_route.odb
