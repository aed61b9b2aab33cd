# Synthesis of one level with gatesyn (gatesyn tools/synth.tcl)

foreach name {GCCD_DESIGN GCCD_BUILD GCCD_SDC GCCD_RTL_LIST} {
    if {![info exists ::env($name)]} {
        error "environment variable $name is not set"
    }
}
set design $::env(GCCD_DESIGN)
set build_dir $::env(GCCD_BUILD)
file mkdir $build_dir

set threads 4
if {[info exists ::env(GCCD_THREADS)]} {
    set threads $::env(GCCD_THREADS)
}
set_thread_count $threads

# Kit views at the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram RM_IHPSG13_1P_256x32_c2_bm_bist
set lane_dir [file join [file dirname $build_dir] gccd_lane]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/$sram.lef

# The top sees each lane through the views of its placed abstract.
if {$design eq "gccd"} {
    foreach view [list $lane_dir/gccd_lane_slow.lib $lane_dir/gccd_lane.lef] {
        if {![file readable $view]} {
            error "the lane view $view is missing, so the lane's abstract must be built first"
        }
    }
    read_liberty $lane_dir/gccd_lane_slow.lib
    read_lef $lane_dir/gccd_lane.lef
}

# Cells left to other steps
# Scan flops come from the swap after the floorplan, so every register maps to a plain flop with a scan twin.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# Sources
set rtl_files {}
set list_file [open $::env(GCCD_RTL_LIST)]
foreach line [split [read $list_file] "\n"] {
    if {[string trim $line] ne ""} {
        lappend rtl_files [string trim $line]
    }
}
close $list_file
if {$design eq "gccd"} {
    read_rtl -top $design -blackbox gccd_lane $rtl_files
} else {
    read_rtl -top $design $rtl_files
}

# Resets
if {$design eq "gccd"} {
    set_reset_inputs {rst_n presetn}
} else {
    set_reset_inputs {rst_n}
}

# Registers keep their names, places and values for the equivalence checks.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design and constraints
link_design
read_sdc -read_dir /opt/signoff $::env(GCCD_SDC)

# Clock gates
# Each gccd_clock_gate and gccd_test_mux holds its cell as u_cell. A gate whose enable is constant
# would be removed with its test enable, and a bypass mux would be folded into logic that lets the
# raw reset through, so every one is kept as placed.
set kept_cells {}
foreach cell [get_cells -hierarchical -quiet *u_cell] {
    if {[get_property $cell ref_name] in {sg13g2_slgcp_1 sg13g2_mux2_2}} {
        lappend kept_cells $cell
    }
}
if {[llength $kept_cells]} {
    set_dont_touch $kept_cells
}

synthesize -stages $build_dir/synth_stages

# Results
write_netlist $build_dir/1_synth.v
write_register_record $build_dir/synth_registers.tsv
report_results > $build_dir/synth_results.txt
write_cell_counts -netlist $build_dir/1_synth.v -top $design $build_dir/synth_cells.txt
report_estimate -path_count 4 > $build_dir/synth_estimate.txt
report_checks -path_count 10 -digits 3 > $build_dir/synth_paths.txt
report_wns -digits 3 > $build_dir/synth_slack.txt
report_tns -digits 3 >> $build_dir/synth_slack.txt
