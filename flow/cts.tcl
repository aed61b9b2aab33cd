# Clock tree, then timing repair against the built tree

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
require_file $build_dir/4_place.odb
read_db $build_dir/4_place.odb
load_constraints
set_dont_use $dont_use_cells

# Lane views
# The top's tree balances each lane by the clock latency in the lane's view, which only a
# view made after the lane's own tree carries. Any other view would clock the lanes late.
if {$design eq "gccd"} {
  foreach corner {slow fast} {
    set view_file [open $lane_dir/${lane_master}_$corner.lib]
    set view [read $view_file]
    close $view_file
    if {![regexp {max_clock_tree_path\s*;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $view -> latency]
        || $latency == 0} {
      error "the lane's $corner view has no clock latency; make it from the lane after its tree"
    }
    puts "lane clock latency in the $corner view: $latency ns"
  }
}

# Tree
# The largest buffer is left out because the kit's next release bans it. The kit's fanout
# limit of 8 holds on clock nets too, so no cluster may be larger. The builder spaces the
# buffers itself, because a fixed distance of 160 um made the lane's tree 26 levels deep.
# A bound on skew is not an option of every tree builder, so the make include passes it in
# GCCD_CTS_OPTIONS.
set cts_options [list -sink_clustering_size 8 \
  -buf_list {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8]
if {[info exists ::env(GCCD_CTS_OPTIONS)]} {
  lappend cts_options {*}$::env(GCCD_CTS_OPTIONS)
}
clock_tree_synthesis {*}$cts_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Early SRAM clocks
# A read leaves only 0.4 to 0.5 ns after the SRAM's clock-to-output, so every SRAM is clocked
# up to 0.3 ns ahead of the mean register of its clock, at least 0.15 ns where the tree has a
# branch for it, and never behind the mean. A late SRAM clock pin moves up its branch of the
# tree, one buffer at a time, past nets that already drive 8 pins. The branch above a leaf
# runs close by, so the new wire is short. One that the tree clocks too early gets buffers
# of its own.
proc mean_register_arrival {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![get_property [get_cells -of_objects $pin] is_macro] && [string is double -strict $arrival]
        && abs($arrival) < 1e6} {
      lappend arrivals $arrival
    }
  }
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}

set mean_arrival [mean_register_arrival clk]
set early_min 0.15
set early_max 0.30
foreach sram [instances_of $sram_master] {
  set clock_pin [get_pins [$sram getName]/A_CLK]
  set early [expr {$mean_arrival - [get_property $clock_pin arrival_max_rise]}]
  set net [[$sram findITerm A_CLK] getNet]
  while {$early < $early_min} {
    set output [$net getFirstOutput]
    if {$output eq "NULL" || ![string match sg13g2_buf_* [[[$output getInst] getMaster] getName]]} {
      break
    }
    set net [[[$output getInst] findITerm A] getNet]
    if {[llength [$net getITerms]] > 8} {
      continue
    }
    [$sram findITerm A_CLK] disconnect
    [$sram findITerm A_CLK] connect $net
    estimate_parasitics -placement
    set early [expr {$mean_arrival - [get_property $clock_pin arrival_max_rise]}]
  }
  for {set delays 0} {$early > $early_max && $delays < 4} {incr delays} {
    set buffer [insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $clock_pin \
      -buffer_name sram_clock_delay -net_name sram_clock_delay]
    set_dont_touch $buffer
    estimate_parasitics -placement
    set early [expr {$mean_arrival - [get_property $clock_pin arrival_max_rise]}]
  }
  if {$early < 0 || $early > $early_max} {
    error [format "no place on the tree clocks %s 0 to 0.3 ns early (%.3f ns)" [$sram getName] $early]
  }
  puts [format "SRAM %s clocked %.3f ns early from %s, %d delay buffers" [$sram getName] $early \
    [[[$sram findITerm A_CLK] getNet] getName] $delays]
}
estimate_parasitics -placement
repair_clock_nets

# Port budgets from the built tree
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing repair
# Setup repair keeps the synthesized logic and its pin order, which keeps the equivalence
# proof short. Hold is repaired to 0.1 ns, since a smaller margin left misses into the
# SRAMs at sign-off. Slew and load keep 20% in hand for sign-off's larger wire capacitance.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -skip_pin_swap -skip_gate_cloning
repair_timing -hold -hold_margin 0.1

# Scan shift hold
# The functional constraints hold scan_en low, so the chains' own hold paths are timed only
# with the shift mode's constraints, read here for one more hold repair.
set ::SIGNOFF_MODE shift
load_constraints
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin 0.1
set ::SIGNOFF_MODE func
load_constraints
set_propagated_clock [all_clocks]
detailed_placement
check_placement -verbose

# Scan enable tree
# scan_en reaches every scan flop, and the functional constraints hold it constant, so no
# timing report shows its load. Every net of its buffer tree is held to the fanout limit here.
set nets [list [[[ord::get_db_block] findBTerm $scan_enable_port] getNet]]
set scan_enable_buffers 0
while {$nets ne {}} {
  set next {}
  foreach net $nets {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] > 8} {
      error "$scan_enable_port net [$net getName] drives [llength $loads] pins, over the fanout limit of 8"
    }
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        incr scan_enable_buffers
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set nets $next
}
puts "$scan_enable_port tree: $scan_enable_buffers buffers and inverters"

# Reports
estimate_parasitics -placement
report_cts
foreach corner {slow fast} {
  report_clock_skew -scenes $corner -digits 3
}
set mean_arrival [mean_register_arrival clk]
foreach sram [instances_of $sram_master] {
  set arrival [get_property [get_pins [$sram getName]/A_CLK] arrival_max_rise]
  puts [format "SRAM %s clock %.3f ns ahead of the mean register" [$sram getName] \
    [expr {$mean_arrival - $arrival}]]
}
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
foreach corner {slow fast} {
  report_checks -path_delay min_max -scenes $corner -format end -group_path_count 1 -digits 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -scenes slow -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 3

write_db $build_dir/5_cts.odb
