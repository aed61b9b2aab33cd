# Flat timing of a level, with every lane's own netlist and parasitics in place of its view

set start_time [clock seconds]
foreach name {GCCD_DESIGN GCCD_CORNER GCCD_SDC GCCD_BUILD GCCD_REPORT SIGNOFF_MODE PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "Error: environment variable $name is not set"
    exit 2
  }
}
set design $::env(GCCD_DESIGN)
set corner $::env(GCCD_CORNER)
set mode $::env(SIGNOFF_MODE)
set build_dir $::env(GCCD_BUILD)
set report_file $::env(GCCD_REPORT)
set arrival_file [file rootname $report_file].tsv
set path_file [file rootname $report_file].paths
file mkdir [file dirname $report_file]
file delete -force $report_file $arrival_file $path_file

set lines {}
set failures {}
proc note {text} {
  lappend ::lines $text
}
proc fail {text} {
  lappend ::failures $text
}

# Written whatever the outcome, so that a failed run still leaves its table
proc finish {} {
  global lines failures report_file start_time
  if {$failures eq {}} {
    lappend lines "" "FLAT TIMING PASS"
  } else {
    lappend lines "" {*}[lmap reason $failures { string cat "failed: " $reason }] "FLAT TIMING FAIL"
  }
  lappend lines "run time [expr {[clock seconds] - $start_time}] s"
  set stream [open $report_file w]
  puts $stream [join $lines \n]
  close $stream
  puts [join $lines \n]
  exit [expr {$failures eq {} ? 0 : 1}]
}

proc require_file {path} {
  if {![file readable $path]} {
    fail "missing input $path"
    finish
  }
}

# Corner views
# The kit has the SRAM's fast view at -55 C only, so it stands in for -40 C.
array set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
array set corner_names {slow "slow, 1.08 V, 125 C" fast "fast, 1.32 V, -40 C"}
if {![info exists cell_views($corner)]} {
  fail "unknown corner $corner, expected one of [array names cell_views]"
  finish
}
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set liberty_files [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cell_views($corner).lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_$sram_views($corner).lib]
foreach path $liberty_files {
  require_file $path
  read_liberty $path
}

# Netlists
# The lane's Liberty view is not read, so every lane instance links to the lane's netlist.
set lane_master gccd_lane
set netlists [list $build_dir/$design/7_final.v]
if {$design ne $lane_master} {
  set netlists [linsert $netlists 0 $build_dir/$lane_master/7_final.v]
}
foreach path $netlists {
  require_file $path
  read_verilog $path
}
if {![link_design $design]} {
  fail "$design did not link"
  finish
}
set lanes [lsort -dictionary [lmap cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] ne $lane_master} continue
  get_full_name $cell
}]]
if {$design ne $lane_master && $lanes eq {}} {
  fail "no instance of $lane_master in $design"
  finish
}

# Parasitics
# The level's own file is read first. Each lane's file then joins every net that crosses
# the lane's edge to the wire outside, where reading them the other way round would drop it.
set spef_files [list $build_dir/$design/7_final.spef]
require_file [lindex $spef_files 0]
read_spef [lindex $spef_files 0]
foreach lane $lanes {
  set lane_spef $build_dir/$lane_master/7_final.spef
  require_file $lane_spef
  read_spef -path $lane $lane_spef
  lappend spef_files "$lane_spef in $lane"
}
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }

# Where a pin sits: a lane instance or the level itself
proc block_of {name} {
  set head [lindex [split $name /] 0]
  expr {$head in $::lanes ? $head : "top"}
}

# Constraints
# The port budgets refer to the register nearest the mean clock arrival at the level's own registers,
# as after the tree. Sign-off times the top with Liberty views of the lanes, which hold no sinks, but
# here the lanes' registers would outnumber the top's 27 to 1 and pull the mean 81 ps earlier (run r09).
# So the helper's register search sees only the level's own registers while the constraints are read.
require_file $::env(GCCD_SDC)
set ::clock_tree_built 1
namespace eval ::clock_arrival {
  proc all_registers {args} {
    lmap pin [::all_registers {*}$args] {
      if {[block_of [get_full_name $pin]] ne "top"} continue
      set pin
    }
  }
}
read_sdc $::env(GCCD_SDC)
set_propagated_clock [all_clocks]

# Reference registers, which must be the level's own
set references {}
if {[info commands at_mean_arrival] eq ""} {
  fail "the constraints did not load the clock arrival helper"
  finish
}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set reference [at_mean_arrival $clock_name]
  if {[llength $reference] != 4} {
    fail "no reference register for the port budgets of $clock_name"
    continue
  }
  set pin_name [get_full_name [lindex $reference 3]]
  if {[block_of $pin_name] ne "top"} {
    fail "the port budgets of $clock_name refer to $pin_name, inside a lane"
  }
  lappend references "port budgets of $clock_name refer to $pin_name"
}
rename ::clock_arrival::all_registers {}

note "Flat timing of $design, mode $mode, corner $corner_names($corner)"
note "netlists: [join $netlists {, }]"
if {$lanes ne {}} {
  note "lanes from their own netlist: [join $lanes {, }]"
}
note "parasitics: [join $spef_files {, }]"
note "liberty: [join $liberty_files {, }]"
note "constraints: $::env(GCCD_SDC), propagated clocks"
foreach reference $references {
  note $reference
}

# Drivers without parasitics
# A driver whose net has no load has no wire to extract, and a loaded one fails the run.
set unannotated [lmap line [split $annotation \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> pin_name]} continue
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL"} continue
  set pin
}]
set unloaded 0
foreach pin $unannotated {
  set net [get_nets -quiet -of_objects $pin]
  # An open output, such as a spare's, gives NULL rather than an empty list.
  if {$net in {{} NULL} || [sta::net_load_pins $net] eq {}} {
    incr unloaded
  } else {
    fail "no parasitics on the net of [get_full_name $pin]"
  }
}
if {[regexp {Found (\d+) unannotated drivers} $annotation -> count] && $count != [llength $unannotated]} {
  fail "$count drivers without parasitics, of which [llength $unannotated] could be found"
}
if {$unannotated ne {}} {
  note "drivers without parasitics: [llength $unannotated], of which $unloaded drive no load"
}

# Lane edges
# Each lane pin is sorted by what its net reaches outside the lane: a pin of another lane
# makes it a hop between the two, anything else a connection with the top.
set sections {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    set direction [get_property $pin direction]
    set name [get_name $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq {}} continue
    if {[lsearch -exact [lmap driver [sta::net_driver_pins $net] { sta::is_clock $driver }] 1] >= 0} continue
    set others [lmap other [get_pins -of_objects $net] {
      set block [block_of [get_full_name $other]]
      if {$block in [list top $lane]} continue
      if {[get_property $other direction] eq $direction} continue
      set block
    }]
    set bus [expr {[regexp {^(?:near|far)_([a-z]+)_} $name -> group] ? $group : [regsub {\[.*} $name {}]}]
    if {$direction eq "input"} {
      set key [expr {$others eq {} ? "top -> $lane" : "[lindex $others 0] -> $lane $bus"}]
    } else {
      if {$others ne {}} continue
      # The far outputs of an end lane reach nothing.
      set loads [lmap other [get_pins -of_objects $net] {
        if {[block_of [get_full_name $other]] eq $lane} continue
        set other
      }]
      if {$loads eq {} && [get_ports -quiet -of_objects $net] eq {}} continue
      set key "$lane -> top"
    }
    dict lappend sections $key $pin
  }
}

# Worst path of a section, or none
proc worst_path {side args} {
  lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack {*}$args] 0
}

# Slack by section
note ""
note [format "%-28s %9s %9s  %s" section setup_ns hold_ns "worst setup path | worst hold path"]
set section_names [concat all [lsort -dictionary [dict keys $sections]]]
foreach section $section_names {
  set through {}
  if {$section ne "all"} {
    set through [list -through [dict get $sections $section]]
  }
  set results {}
  foreach side {max min} check {setup hold} {
    set path_end [worst_path $side {*}$through]
    if {$path_end eq {}} {
      # A section whose paths the constraints leave untimed is shown as false, because the
      # constraint file gives the reason for each false path. A section whose every pin the
      # mode's case analysis holds constant, such as a far lane's gated scan outputs in func
      # mode, is shown as constant. Any other section with no path fails.
      if {[worst_path $side -unconstrained {*}$through] eq {}} {
        set held [expr {$section ne "all"}]
        foreach pin [dict get $sections $section] {
          foreach driver [sta::net_driver_pins [get_nets -of_objects $pin]] {
            if {[sta::pin_sim_logic_value $driver] ni {0 1}} {
              set held 0
            }
          }
        }
        if {$held} {
          lappend results constant "every pin held constant in this mode"
        } else {
          fail "$section has no $check path"
          lappend results none {}
        }
      } else {
        lappend results false "no $check path timed"
      }
      continue
    }
    set slack [get_property $path_end slack]
    if {$slack < 0} {
      fail [format "%s %s slack %.3f ns" $section $check $slack]
    }
    lappend results [format %.3f $slack] [format "%s to %s" [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
    report_checks -path_delay $side {*}$through -format full_clock_expanded -digits 3 >> $::path_file
  }
  lassign $results setup setup_path hold hold_path
  note [format "%-28s %9s %9s  %s | %s" $section $setup $hold $setup_path $hold_path]
}

# Port registers
# A register that launches or captures a path across a hop between lanes is a port register
# of its lane, and is marked with the lane at the other end of the hop.
set port_registers {}
dict for {section pins} $sections {
  if {![regexp {^(\S+) -> (\S+) } $section -> source target]} continue
  foreach side {max min} {
    foreach path_end [find_timing_paths -path_delay $side -through $pins -endpoint_path_count 1 \
                        -group_path_count 1000000 -unique_paths_to_endpoint] {
      foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] \
              partner [list $target $source] {
        dict set port_registers [get_full_name [get_cells -of_objects $pin]] $partner
      }
    }
  }
}

# Clock arrival at register clock pins
# Early and late arrivals are both written, and their midpoint is the nominal latency under
# the constraints' symmetric derate. SRAM clocks are left out, since the tree clocks them
# early on purpose.
set arrivals [open $arrival_file w]
puts $arrivals "clock\tblock\tpin\tearly_ns\tlate_ns\thop_partner"
set latency {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property [get_lib_cells -of_objects $cell] is_memory]} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      fail "no clock arrival at [get_full_name $pin]"
      continue
    }
    set name [get_full_name $pin]
    set block [block_of $name]
    set partner {}
    if {[dict exists $port_registers [get_full_name $cell]]} {
      set partner [dict get $port_registers [get_full_name $cell]]
    }
    puts $arrivals [format "%s\t%s\t%s\t%.4f\t%.4f\t%s" $clock_name $block $name $early $late $partner]
    dict lappend latency [list $clock_name $block] [expr {($early + $late) / 2}]
    if {$partner ne {}} {
      dict lappend latency [list $clock_name $block port] [expr {($early + $late) / 2}]
    }
  }
}
close $arrivals

note ""
note "clock arrival at register clock pins, midway between early and late (ns)"
note [format "%-6s %-22s %9s %8s %8s %8s %8s" clock registers count min mean max spread]
set means {}
foreach key [lsort -dictionary [dict keys $latency]] {
  set values [dict get $latency $key]
  lassign $key clock_name block port
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {$port eq {}} {
    dict set means $clock_name $block $mean
  }
  set label [string trim "[expr {$block eq "top" ? $design : $block}] $port"]
  note [format "%-6s %-22s %9d %8.3f %8.3f %8.3f %8.3f" $clock_name $label \
    [llength $values] $low $mean $high [expr {$high - $low}]]
}
if {[llength $lanes] > 1} {
  set lane_means [lmap lane $lanes { dict get $means clk $lane }]
  note [format "clk mean arrival between lanes: %.3f ns from lowest to highest" \
    [expr {[tcl::mathfunc::max {*}$lane_means] - [tcl::mathfunc::min {*}$lane_means]}]]
}
if {$lanes ne {} && $port_registers eq {}} {
  fail "no register launches or captures a hop between lanes"
}

finish
