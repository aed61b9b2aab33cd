# Kit-update ECO on a level's frozen routed database
# The updated kit marks the banned cells dont_use and carries the higher wire capacitance in its
# layer values and extraction rules, so every estimate and repair below already sees both.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {GCCD_FROZEN GCCD_BANNED} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set frozen_dir $::env(GCCD_FROZEN)

# Banned cells
require_file $::env(GCCD_BANNED)
set banned_file [open $::env(GCCD_BANNED)]
set banned_cells {}
foreach line [split [read $banned_file] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend banned_cells $line
  }
}
close $banned_file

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
require_file $frozen_dir/7_final.odb
read_db $frozen_dir/7_final.odb
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_dont_use [concat $dont_use_cells $banned_cells]

set block [ord::get_db_block]
set db [ord::get_db]

proc master {name} {
  set found [[ord::get_db] findMaster $name]
  if {$found eq "NULL"} {
    error "no cell $name in the libraries"
  }
  return $found
}

proc count_masters {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict incr counts [[$inst getMaster] getName]
  }
  return $counts
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set cell [$inst getMaster]
    if {![$cell isFiller]} {
      set area [expr {$area + [$cell getWidth] * [$cell getHeight]}]
    }
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

# Frozen start
# Slack at the XOR outputs decides their structure, so the frozen layout's own parasitics
# are read first, with the new capacitance only in what is routed again.
require_file $frozen_dir/7_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $frozen_dir/7_final.spef
}
set masters_before [count_masters]
set frozen_masters [dict create]
foreach inst [$block getInsts] {
  dict set frozen_masters [$inst getName] [[$inst getMaster] getName]
}
set area_before [cell_area]
puts "frozen start: [format %.1f $area_before] um2 of cells"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

proc output_slack {inst pin_name} {
  set pin [get_pins "[$inst getName]/$pin_name"]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return 1e30
  }
  return $slack
}

# XOR and XNOR decisions, before any edit changes the timing
# Each becomes a NOR2 (NAND2 for XNOR) whose output joins an AOI21 (OAI21) with both inputs.
# Where the frozen slack at its output is under this, the faster pair below is taken.
set xor_slack_limit 0.6
set xor_plan {}
set xor_slacks {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {$name ni {sg13g2_xor2_1 sg13g2_xnor2_1}} {
    continue
  }
  set output [expr {$name eq "sg13g2_xor2_1" ? "X" : "Y"}]
  set slack [output_slack $inst $output]
  lappend xor_plan [list $inst $name [expr {$slack < $xor_slack_limit}]]
  lappend xor_slacks $slack
}
if {$xor_plan ne {}} {
  puts [format "XOR and XNOR: %d, worst output slack %.3f ns, %d at twice the drive" [llength $xor_plan] \
    [tcl::mathfunc::min {*}$xor_slacks] [llength [lsearch -all -index 2 $xor_plan 1]]]
}

# Clock tree
# The tree stays as frozen: its buffers and gates, and the tie chains on the SRAMs' BIST clock
# pins, which count as clock tree too, are locked and left alone by every repair. Hold repair
# otherwise shifted three of those tie buffers by a site in the first ECO lane.
set tree_cells {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne {} && [sta::is_clock $pin]} {
        lappend tree_cells [$inst getName]
        break
      }
    }
  }
}
set bist_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] \
  -filter "name == A_BIST_CLK"]
foreach cell [get_fanin -to $bist_clock_pins -only_cells -trace_arcs all] {
  if {[get_full_name $cell] ne ""} {
    lappend tree_cells [get_full_name $cell]
  }
}
set tree_cells [lsort -unique $tree_cells]
set_dont_touch [get_cells $tree_cells]
set tree_locked {}
foreach name $tree_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend tree_locked $inst
  }
}
puts "clock tree: [llength $tree_cells] cells kept, [llength $tree_locked] of them locked"

remove_fillers
global_route -start_incremental

# Like-for-like swaps, with the same pins
set swap_map [dict create \
  sg13g2_mux2_1 sg13g2_mux2_2 \
  sg13g2_buf_16 sg13g2_buf_8 \
  sg13g2_dlygate4sd1_1 sg13g2_buf_1 \
  sg13g2_dlygate4sd2_1 sg13g2_buf_1 \
  sg13g2_dlygate4sd3_1 sg13g2_buf_1]
set touched_nets [dict create]
set new_insts {}
set swaps [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $swap_map $name]} {
    continue
  }
  set target [dict get $swap_map $name]
  if {![$inst swapMaster [master $target]]} {
    error "could not swap [$inst getName] to $target"
  }
  dict incr swaps "$name -> $target"
  lappend new_insts $inst
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set touched_nets [[$iterm getNet] getName] [$iterm getNet]
    }
  }
}

# XOR and XNOR structures: the XOR output pin, then the cheap pair and the pair at twice the drive,
# each as first cell, second cell and the second's output pin. The kit has no OAI21 at twice the
# drive, so a strong XNOR is the NOR2 with an AO21.
set structures {
  sg13g2_xor2_1 {X {sg13g2_nor2_1 sg13g2_a21oi_1 Y} {sg13g2_nor2_2 sg13g2_a21oi_2 Y}}
  sg13g2_xnor2_1 {Y {sg13g2_nand2_1 sg13g2_o21ai_1 Y} {sg13g2_nor2_2 sg13g2_a21o_2 X}}
}
foreach entry $xor_plan {
  lassign $entry inst name strong
  lassign [dict get $structures $name] output cheap fast
  lassign [expr {$strong ? $fast : $cheap}] first_cell second_cell second_output
  set inst_name [$inst getName]
  set net_a [[$inst findITerm A] getNet]
  set net_b [[$inst findITerm B] getNet]
  set net_y [[$inst findITerm $output] getNet]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  foreach net [list $net_a $net_b $net_y] {
    if {$net eq "NULL"} {
      error "$inst_name has an unconnected pin"
    }
    dict set touched_nets [$net getName] $net
  }
  odb::dbInst_destroy $inst

  set middle_net [odb::dbNet_create $block "${inst_name}_eco_net"]
  set first [odb::dbInst_create $block [master $first_cell] "${inst_name}_eco_a"]
  set second [odb::dbInst_create $block [master $second_cell] "${inst_name}_eco_b"]
  [$first findITerm A] connect $net_a
  [$first findITerm B] connect $net_b
  [$first findITerm Y] connect $middle_net
  [$second findITerm A1] connect $net_a
  [$second findITerm A2] connect $net_b
  [$second findITerm B1] connect $middle_net
  [$second findITerm $second_output] connect $net_y
  $first setOrient $orient
  $second setOrient $orient
  $first setLocation $x $y
  $second setLocation [expr {$x + [[$first getMaster] getWidth]}] $y
  $first setPlacementStatus PLACED
  $second setPlacementStatus PLACED
  lappend new_insts $first $second
  dict incr swaps "$name -> $first_cell + $second_cell"
}
foreach {swap count} $swaps {
  puts [format "eco swap: %6d  %s" $count $swap]
}

# Spare cells, legalized with the swapped cells below
source [file join [file dirname [file normalize [info script]]] spares.tcl]

# Legal places for new, swapped and resized cells only
# Every other cell keeps its frozen place: it is locked around each legalization, since the
# legalizer would otherwise shift neighbours by a site, clock tree buffers among them.
proc place_changed_cells {} {
  global frozen_masters
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen_masters $name]
        && [dict get $frozen_masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
place_changed_cells
global_connect
check_placement -verbose

foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# Repair with the new capacitance
# As in the frozen route stage, the SRAMs' clock pins carry extra hold uncertainty during hold
# repair, and slew and load keep 20% in hand.
set sram_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master"] \
  -filter "name == A_CLK"]


estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -skip_gate_cloning
place_changed_cells
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
foreach round {1 2} {
  estimate_parasitics -global_routing
  set_clock_uncertainty -hold 0.15 $sram_clock_pins
  global_route -start_incremental
  repair_timing -hold -hold_margin 0.1
  unset_clock_uncertainty -hold $sram_clock_pins
  place_changed_cells
  global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
}
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Detailed route of what changed, then antennas
lassign [split $signal_layers -] bottom_layer top_layer
set route_options [list -output_drc $build_dir/6_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
detailed_route {*}$route_options
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route {*}$route_options
}

# Repair on extracted parasitics
# Sign-off reads the slow corner with the rules' capacitance times 1.12 and the fast corner
# times 0.88, which the estimates above leave out. On the first ECO lane that left the sign-off's
# setup slack 0.103 ns against 0.513 ns here. So the routed lane is extracted, each corner reads
# the parasitics at the sign-off's scale, and one more round of repair follows. On the ten worst
# paths of release 1.0.1 this reads within 0.06 ns of sign-off once both use the same Liberty;
# sign-off's higher via resistance makes it the slower on long nets. Setup repair therefore
# aims at the ECO's goal of 0.2 ns plus that 0.06 ns, rounded up to 0.3 ns.
proc read_corner_parasitics {} {
  global build_dir platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/eco_nominal.spef
  set source_file [open $build_dir/eco_nominal.spef]
  set text [read $source_file]
  close $source_file
  foreach {corner scale} {slow 1.12 fast 0.88} {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit line in $build_dir/eco_nominal.spef"
    }
    set corner_file [open $build_dir/eco_$corner.spef w]
    puts -nonewline $corner_file $scaled
    close $corner_file
    read_spef -corner $corner $build_dir/eco_$corner.spef
  }
}
read_corner_parasitics
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.3 -skip_pin_swap -skip_gate_cloning
set_clock_uncertainty -hold 0.15 $sram_clock_pins
repair_timing -hold -hold_margin 0.05
unset_clock_uncertainty -hold $sram_clock_pins
place_changed_cells
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
detailed_route {*}$route_options
if {[check_antennas] > 0} {
  repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 30
  detailed_route {*}$route_options
}
read_corner_parasitics
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

set drc_file [open $build_dir/6_route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
puts "router DRC violations: $violations"
check_antennas -report_file $build_dir/6_antenna.rpt
global_connect

# Record
set masters_after [count_masters]
set area_after [cell_area]
set record [open $build_dir/eco_swaps.txt w]
puts $record "cells by type, frozen and after the ECO"
foreach name [lsort [lsort -unique [concat [dict keys $masters_before] [dict keys $masters_after]]]] {
  set before [expr {[dict exists $masters_before $name] ? [dict get $masters_before $name] : 0}]
  set after [expr {[dict exists $masters_after $name] ? [dict get $masters_after $name] : 0}]
  if {$before != $after && ![string match "*fill*" $name]} {
    puts $record [format "%-24s %8d %8d %+8d" $name $before $after [expr {$after - $before}]]
  }
}
puts $record "swaps"
foreach {swap count} $swaps {
  puts $record [format "%8d  %s" $count $swap]
}
puts $record [format "cell area: %.1f um2 frozen, %.1f um2 after, %+.2f%%" $area_before $area_after \
  [expr {100.0 * ($area_after - $area_before) / $area_before}]]
close $record
report_design_area

foreach name $banned_cells {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $name} {
      error "banned cell $name left at [$inst getName]"
    }
  }
}

foreach inst $tree_locked {
  $inst setPlacementStatus PLACED
}
write_db $build_dir/6_route.odb
