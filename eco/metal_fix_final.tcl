# Metal fix, step 3: the spliced layout as the final views, extracted timing and the GDS

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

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
require_file $build_dir/6_route.def
read_def $build_dir/6_route.def
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
check_placement -verbose

# Views
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
write_db $build_dir/7_final.odb
write_def $build_dir/7_final.def
write_verilog -remove_cells $fill_cells $build_dir/7_final.v

# Extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/7_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/7_final.spef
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
report_checks -path_delay max -scenes slow -through [get_nets metal_fix_*] -format full_clock_expanded -digits 3
report_checks -path_delay min -scenes fast -through [get_nets metal_fix_*] -format full_clock_expanded -digits 3

# GDS
set gds_inputs [list $kit_dir/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
  $kit_dir/sg13g2_sram/gds/$sram_master.gds $lane_dir/7_final.gds]
foreach path $gds_inputs {
  require_file $path
}
set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $flow_dir/gds.py --def $build_dir/7_final.def --lef {*}[lef_files] \
  --map $platform_dir/sg13g2.map --gds {*}$gds_inputs --output $build_dir/7_final.gds \
  >@ stdout 2>@ stderr
