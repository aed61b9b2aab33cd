# Hand-off views of the finished top: its timing view and abstract at one corner, or the
# constraints of one mode, in a session of their own

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {GCCD_HANDOFF GCCD_VIEW} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}
set out_dir $::env(GCCD_HANDOFF)
set view $::env(GCCD_VIEW)
file mkdir $out_dir

# Constraints of one mode, which the SDC takes from SIGNOFF_MODE, written out resolved
if {$view in {func shift}} {
  if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne $view} {
    error "SIGNOFF_MODE must name the mode $view"
  }
  load_design $build_dir/7_final.odb slow
  require_file $::env(GCCD_SDC)
  read_sdc $::env(GCCD_SDC)
  write_sdc -no_timestamp $out_dir/${design}_$view.sdc
  return
}

if {$design ne "gccd"} {
  error "the lane's timing views and abstract are the ones the top was built with; this script makes the top's"
}
if {$view ni {slow typ fast}} {
  error "unknown view $view"
}
load_design $build_dir/7_final.odb $view

# The chip's drivers stand at the ports, so the driving cells of the SDC are left out, and the
# view is of functional mode.
require_file $::env(GCCD_SDC)
set source_file [open $::env(GCCD_SDC)]
set text [string map [list "\\\n" " "] [read $source_file]]
close $source_file
set view_sdc $out_dir/view_$view.sdc
set view_file [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_file $line
  }
}
close $view_file
read_sdc $view_sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/view_$view.spef
read_spef $out_dir/view_$view.spef

write_timing_model -library_name ${design}_$view -cell_name $design $out_dir/${design}_$view.lib
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef.$view
file rename -force $out_dir/$design.lef.$view $out_dir/$design.lef
file delete $view_sdc $out_dir/view_$view.spef
