# Abstract and timing view of the lane, one corner per session

source [file join [file dirname [info script]] common.tcl]

if {$design ne "gccd_lane"} {
  error "abstracts are made for the lane only"
}
if {![info exists ::env(GCCD_CORNER)]} {
  error "environment variable GCCD_CORNER is not set"
}
set corner $::env(GCCD_CORNER)

# Latest saved stage unless one is named
if {[info exists ::env(GCCD_ABSTRACT_STAGE)]} {
  set stage $::env(GCCD_ABSTRACT_STAGE)
} else {
  foreach stage {7_final 6_route 5_cts 4_place} {
    if {[file exists $build_dir/$stage.odb]} {
      break
    }
  }
}
puts "abstract of $stage at the $corner corner"
load_design $build_dir/$stage.odb $corner

# The port drivers are the parent's, and a driving cell from the slow library would also
# stand in every arc of the other corners' views, so its lines are left out here.
require_file $::env(GCCD_SDC)
set source_file [open $::env(GCCD_SDC)]
set text [string map [list "\\\n" " "] [read $source_file]]
close $source_file
set view_sdc $build_dir/abstract_$corner.sdc
set view_file [open $view_sdc w]
foreach line [split $text "\n"] {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $view_file $line
  }
}
close $view_file
read_sdc $view_sdc
source $platform_dir/setRC.tcl

# The top times both modes on this one view, with its own case analysis and scan exceptions. So
# the view leaves the test controls free and takes back the functional setup exception on scan_in,
# or it would lose the arcs that shift mode times: clk to scan_out through the gate that scan_en
# closes, and the setup check of scan_in.
unset_case_analysis [get_ports {scan_en test_mode}]
unset_path_exceptions -setup -from [get_ports {scan_in[*]}]

if {$stage in {6_route 7_final}} {
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  # The extracted values reach the timer only through a SPEF read back.
  write_spef $build_dir/abstract_$corner.spef
  read_spef $build_dir/abstract_$corner.spef
} else {
  if {$stage eq "5_cts"} {
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

write_timing_model -library_name ${lane_master}_$corner -cell_name $lane_master \
  $build_dir/${lane_master}_$corner.lib
write_abstract_lef -bloat_occupied_layers $build_dir/$lane_master.lef.$corner
file rename -force $build_dir/$lane_master.lef.$corner $build_dir/$lane_master.lef
