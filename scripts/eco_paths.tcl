# The flow's timing of sign-off's worst paths on an ECO level's final layout, setup at the slow corner or hold at the fast one

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {GCCD_ECO GCCD_THROUGH GCCD_CORNER} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set eco_dir $::env(GCCD_ECO)
set lane_dir $eco_dir/gccd_lane
set database $eco_dir/$design/7_final.odb

# One corner a session, as sign-off times them
array set path_side {slow max fast min}
array set capacitance_scale {slow 1.12 fast 0.88}
set corner $::env(GCCD_CORNER)
if {![info exists path_side($corner)]} {
  error "unknown corner $corner, expected one of [array names path_side]"
}
define_corners $corner
foreach lef [lef_files] {
  require_file $lef
  read_lef $lef
}
foreach liberty [liberty_files $corner] {
  require_file $liberty
  read_liberty -corner $corner $liberty
}
require_file $database
read_db $database
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Parasitics as the ECO reads them
# The extraction rules hold one nominal model, and sign-off scales its capacitance by 1.12 at the
# slow corner and by 0.88 at the fast one, so the nominal SPEF is copied with that unit before it is read.
set rules $platform_dir/rcx_patterns.rules
require_file $rules
extract_parasitics -ext_model_file $rules
write_spef $build_dir/eco_nominal.spef
set source_file [open $build_dir/eco_nominal.spef]
set text [read $source_file]
close $source_file
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $capacitance_scale($corner) PF" scaled]} {
  error "no capacitance unit line in $build_dir/eco_nominal.spef"
}
unset text
set corner_file [open $build_dir/eco_$corner.spef w]
puts -nonewline $corner_file $scaled
close $corner_file
unset scaled
read_spef -corner $corner $build_dir/eco_$corner.spef
report_parasitic_annotation
report_worst_slack -$path_side($corner) -digits 4

set inputs_file [open $build_dir/inputs.txt w]
puts $inputs_file "database=$database"
puts $inputs_file "liberty=[join [liberty_files $corner] ,]"
puts $inputs_file "sdc=$::env(GCCD_SDC)"
puts $inputs_file "parasitics=$rules*$capacitance_scale($corner)"
close $inputs_file

# Forced paths and further endpoints
# Each line names a report and its report_checks options, each option with one pin, port or cell.
# A name that the layout has not is written into the report, for the table to fail on.
require_file $::env(GCCD_THROUGH)
set through_file [open $::env(GCCD_THROUGH)]
set through_lines [split [read $through_file] "\n"]
close $through_file
foreach line $through_lines {
  if {[string trim $line] eq ""} {
    continue
  }
  set report $build_dir/[lindex $line 0]_[lindex $line 1].rpt
  set options {}
  set missing ""
  foreach item [lrange $line 2 end] {
    lassign $item option kind name
    switch $kind {
      pin {set object [get_pins -quiet $name]}
      port {set object [get_ports -quiet $name]}
      cell {set object [get_cells -quiet $name]}
      default {error "unknown object kind $kind in $::env(GCCD_THROUGH)"}
    }
    if {[llength $object] != 1} {
      set missing "missing $kind $name"
      break
    }
    lappend options $option $object
  }
  if {$missing ne ""} {
    set report_file [open $report w]
    puts $report_file $missing
    close $report_file
    continue
  }
  report_checks -path_delay $path_side($corner) -scenes $corner {*}$options -format full_clock_expanded \
    -fields {slew cap fanout} -digits 4 > $report
}
