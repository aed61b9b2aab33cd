# Outline, SRAMs, ports, rows and scan flops

source [file join [file dirname [info script]] common.tcl]

load_design $build_dir/1_synth.v
load_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline
set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$die_width - $core_margin_x}]
set core_y1 [expr {$die_height - $core_margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# The core snaps to whole rows and sites, so the macros and pins take its edges as built.
set core_box [$block getCoreArea]
set core_x0 [expr {[$core_box xMin] / double($dbu)}]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_x1 [expr {[$core_box xMax] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]

# The platform's tracks miss the cell grid, so Metal1 to Metal5 follow the site and row pitches.
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

set_routing_layers -signal $signal_layers -clock $clock_layers

# Macros and ports
source $flow_dir/$design/macros.tcl
source $flow_dir/$design/ports.tcl

# Rows and keep-outs
# The kit has no well-tap or end-cap cells, so this step only removes the rows under the
# macros. Halos are hard placement blockages, because their widths differ by macro. Row
# pieces that lie wholly in a halo go too, or the grid would have to feed rails in gaps
# too narrow for a strap.
cut_rows
set core [$block getCoreArea]
set keepouts {}
foreach {inst halo} $macro_keepouts {
  set box [$inst getBBox]
  set halo_dbu [expr {round($halo * $dbu)}]
  set x0 [expr {max([$box xMin] - $halo_dbu, [$core xMin])}]
  set y0 [expr {max([$box yMin] - $halo_dbu, [$core yMin])}]
  set x1 [expr {min([$box xMax] + $halo_dbu, [$core xMax])}]
  set y1 [expr {min([$box yMax] + $halo_dbu, [$core yMax])}]
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  lappend keepouts [list $x0 $y0 $x1 $y1]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      break
    }
  }
}

# Scan flops
source $flow_dir/scan_swap.tcl

report_design_area
write_db $build_dir/2_floorplan.odb
