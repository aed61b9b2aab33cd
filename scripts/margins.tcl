# Setup margins by group and the longest nets of one level's final layout, slow corner, func mode

set start_time [clock seconds]
foreach name {GCCD_DESIGN GCCD_SDC GCCD_BUILD GCCD_REPORT PDK_ROOT FLOW_HOME} {
  if {![info exists ::env($name)]} {
    puts "Error: environment variable $name is not set"
    exit 2
  }
}
set design $::env(GCCD_DESIGN)
set build_dir $::env(GCCD_BUILD)
set report_file $::env(GCCD_REPORT)
set path_file [file rootname $report_file].paths
file mkdir [file dirname $report_file]
file delete -force $report_file $path_file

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
    lappend lines "" "MARGINS PASS"
  } else {
    lappend lines "" {*}[lmap reason $failures { string cat "failed: " $reason }] "MARGINS FAIL"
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

# Groups of each level
# A group is {name from through to}. Each of the three is empty or {kind patterns}, where the
# kind is registers (registers and SRAMs of the level by instance name), inputs or outputs (pins
# of the instances that match) or ports. GCCD_MARGIN_GROUPS replaces the level's list.
set level_groups {
  gccd_lane {
    {"bank read"      {registers u_banks.g_bank_input*.u_macro} {} {}}
    {"syndrome trees" {registers *} {} {registers {u_column_syndrome.* g_front*.u_syndrome.*}}}
    {"BCH back ends"  {registers *} {} {registers g_back*.u_decoder.*}}
    {"RS syndromes"   {registers *} {} {registers {u_read_syndromes* u_delta_syndromes*}}}
    {"RS decoders"    {registers *} {} {registers u_rs_decoder*}}
    {"hops in"        {ports {near_* far_*}} {} {registers *}}
    {"hops out"       {registers *} {} {ports {near_* far_*}}}
    {"reset in"       {ports rst_n} {} {registers *}}
  }
  gccd {
    {"top to lane"    {registers *} {} {inputs u_lane*}}
    {"lane to top"    {} {outputs u_lane*} {registers *}}
    {"lane to lane"   {} {outputs u_lane*} {inputs u_lane*}}
    {"top logic"      {registers *} {} {registers *}}
  }
}
if {[info exists ::env(GCCD_MARGIN_GROUPS)]} {
  set groups $::env(GCCD_MARGIN_GROUPS)
} elseif {[dict exists $level_groups $design]} {
  set groups [dict get $level_groups $design]
} else {
  fail "no groups for $design, expected one of [dict keys $level_groups]"
  finish
}

# Slow corner views
# The top's lanes are timed by the lane's own slow view, as sign-off times them.
set sram_master RM_IHPSG13_1P_256x32_c2_bm_bist
set lane_master gccd_lane
set liberty_files [list \
  $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
if {$design ne $lane_master} {
  lappend liberty_files $build_dir/$lane_master/${lane_master}_slow.lib
}
foreach path $liberty_files {
  require_file $path
  read_liberty $path
}

# Layout and parasitics
set layout_file $build_dir/$design/7_final.odb
set spef_file $build_dir/$design/7_final.spef
require_file $layout_file
require_file $spef_file
read_db $layout_file
read_spef $spef_file

# Constraints
set ::env(SIGNOFF_MODE) func
require_file $::env(GCCD_SDC)
set ::clock_tree_built 1
read_sdc $::env(GCCD_SDC)
set_propagated_clock [all_clocks]

note "Setup margins of $design, mode func, corner slow, 1.08 V, 125 C"
note "layout: $layout_file"
note "parasitics: $spef_file"
note "liberty: [join $liberty_files {, }]"
note "constraints: $::env(GCCD_SDC), propagated clocks"
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    lassign [split $key ,] clock_name pin_name
    note "port budgets of $clock_name refer to $pin_name"
  }
}

# Registers and SRAMs of the level, by name
# A hardened lane is a macro too, but its own run gives its margins.
set registers {}
foreach cell [all_registers -cells] {
  if {![get_property $cell is_macro]} {
    dict set registers [get_full_name $cell] $cell
  }
}
foreach cell [get_cells *] {
  if {[get_property $cell is_macro] && [get_property [get_lib_cells -of_objects $cell] is_memory]} {
    dict set registers [get_full_name $cell] $cell
  }
}

# Objects of one end of a group, or none
proc group_objects {end kind patterns} {
  set found {}
  foreach pattern $patterns {
    switch -- $kind {
      registers {
        dict for {name cell} $::registers {
          if {[string match $pattern $name]} {
            lappend found $cell
          }
        }
      }
      inputs - outputs {
        set direction [expr {$kind eq "inputs" ? "input" : "output"}]
        foreach cell [get_cells -quiet $pattern] {
          foreach pin [get_pins -quiet -of_objects $cell -filter "direction == $direction"] {
            if {![sta::is_clock $pin]} {
              lappend found $pin
            }
          }
        }
      }
      ports {
        set direction [dict get {from input to output through *} $end]
        lappend found {*}[get_ports -quiet $pattern -filter "direction =~ $direction"]
      }
      default {
        fail "unknown kind $kind"
      }
    }
  }
  return [lsort -unique $found]
}

# Worst setup path of each group
note ""
note [format "%-16s %9s  %s" group setup_ns "patterns | worst setup path"]
set all_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
if {$all_end eq {}} {
  fail "no setup path is timed"
  finish
}
note [format "%-16s %9.3f  %s | %s to %s" all [get_property $all_end slack] "every path" \
  [get_full_name [get_property $all_end startpoint]] [get_full_name [get_property $all_end endpoint]]]

foreach group $groups {
  lassign $group group_name from through to
  set arguments {}
  set described {}
  set empty 0
  foreach end {from through to} spec [list $from $through $to] {
    if {$spec eq {}} continue
    lassign $spec kind patterns
    set objects [group_objects $end $kind $patterns]
    if {$objects eq {}} {
      fail "$group_name: $end $kind $patterns matches nothing"
      set empty 1
    }
    lappend arguments -$end $objects
    lappend described "$end $kind [join $patterns {, }]"
  }
  set described [join $described "; "]
  if {$empty} {
    note [format "%-16s %9s  %s | %s" $group_name none $described "no object"]
    continue
  }
  set path_end [lindex [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq {}} {
    fail "$group_name: no setup path is timed"
    note [format "%-16s %9s  %s | %s" $group_name none $described "no path"]
    continue
  }
  note [format "%-16s %9.3f  %s | %s to %s" $group_name [get_property $path_end slack] $described \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  set stream [open $path_file a]
  puts $stream "\n$group_name"
  close $stream
  report_checks -path_delay max {*}$arguments -format full_clock_expanded -digits 3 >> $path_file
}

# Longest signal nets
# Lengths are those of the routed wires in the database, capacitance that of the parasitics.
# Clock nets are left out, since no data path runs through them.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set routed {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  lappend routed [list [expr {[$wire getLength] / double($dbu)}] [$net getName]]
}
set longest [lrange [lsort -real -decreasing -index 0 $routed] 0 9]
if {[llength $longest] < 10} {
  fail "only [llength $longest] routed signal nets"
}
set scene [lindex [sta::scenes] 0]

# Where a net's signal comes from: back through buffers and inverters to a port or a logic output
proc signal_source {pin} {
  while {![$pin is_top_level_port]} {
    set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set net [get_nets -quiet -of_objects [lindex $inputs 0]]
    if {$net eq {}} break
    set pin [lindex [sta::net_driver_pins $net] 0]
  }
  get_full_name $pin
}

note ""
note "ten longest signal nets, clock nets left out"
note [format "%-12s %10s %9s %9s %6s  %s" net length_um cap_ff setup_ns loads "source through buffers"]
foreach entry $longest {
  lassign $entry length net_name
  set net [sta::find_net $net_name]
  if {$net eq "NULL"} {
    fail "net $net_name of the layout is not in the timing network"
    continue
  }
  set capacitance [expr {[$net capacitance $scene max] * 1e15}]
  set path_end [lindex [find_timing_paths -path_delay max -through $net -group_path_count 1 -sort_by_slack] 0]
  if {$path_end eq {}} {
    set slack untimed
  } else {
    set slack [format %.3f [get_property $path_end slack]]
  }
  set loads [llength [sta::net_load_pins $net]]
  note [format "%-12s %10.1f %9.1f %9s %6d  %s" $net_name $length $capacitance $slack $loads \
    [signal_source [lindex [sta::net_driver_pins $net] 0]]]
}

finish
