# Metal fix, step 2: the changed nets alone, on the masks that the fix may change
# The scratch layout holds every other wire as special wiring, which the router leaves in place
# and routes around. GCCD_FIX_LAYERS bounds the router, for instance Metal2-Metal4.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {GCCD_SCRATCH GCCD_FIX_LAYERS} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}

foreach lef [lef_files] {
  require_file $lef
  read_lef $lef
}
require_file $::env(GCCD_SCRATCH)
read_def $::env(GCCD_SCRATCH)

set fix_layers $::env(GCCD_FIX_LAYERS)
lassign [split $fix_layers -] bottom_layer top_layer
set_routing_layers -signal $fix_layers -clock $fix_layers
global_route -verbose -congestion_report_file $build_dir/fix_congestion.rpt
detailed_route -output_drc $build_dir/fix_route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# A held net and its branch meet at the branch's anchor pin, which the router reports as a
# violation between the two. The splice accepts those alone.
set drc_file [open $build_dir/fix_route_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $drc_file]]
close $drc_file
puts "metal fix routing: $violations violations"
check_antennas -report_file $build_dir/fix_antenna.rpt

write_def $build_dir/fix_routed.def
