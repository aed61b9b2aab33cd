# Lane constraints for the func and shift modes

source /opt/signoff/sdc.tcl

# Mode
# The sign-off command names the mode in SIGNOFF_MODE, and the layout flow runs the functional one.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "gccd_lane.sdc: unknown mode $mode"
}

# Core clock
set clk_period [expr {$mode eq "shift" ? 40.0 : 6.45}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
if {$mode eq "shift"} {
    # Shift mode holds the scan muxes and clock gates in their test state, as the tester does while it shifts.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # Functional mode runs with both test controls low, and shift mode times the scan paths.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set outside [at_mean_arrival clk]

# Reset from the top's synchronizer
set_input_delay {*}$outside -max 3.0 [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# Fill, drain, control and status hops
set hop_inputs [get_ports {near_fill_* far_drain_* near_ctl_* far_stat_*}]
set hop_outputs [get_ports {far_fill_* near_drain_* far_ctl_* near_stat_*}]
set_input_delay {*}$outside -max 3.0 $hop_inputs
set_input_delay {*}$outside -min 0.0 $hop_inputs
set_output_delay {*}$outside -max 3.0 $hop_outputs
set_output_delay {*}$outside -min 0.0 $hop_outputs

# Scan ports
set scan_inputs [get_ports {scan_in[*] scan_en test_mode}]
set_input_delay {*}$outside -max 10.0 $scan_inputs
set_input_delay {*}$outside -min 0.0 $scan_inputs
# scan_out leaves through a gate that scan_en closes, so func mode has no path to it to time.
set_output_delay {*}$outside -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
if {$mode eq "func"} {
    # scan_in reaches only the scan data pins of the first flops, which scan_en at 0 deselects, and the tester's
    # 10 ns does not fit the core period. So setup is timed in shift mode alone, at 40 ns, and hold stays timed.
    # make equiv-final-gccd_lane proves that no scan_in value reaches an output or an SRAM in this mode,
    # because it holds scan_en at 0 and finds the final netlist equal to the RTL, which reads no scan_in.
    set_false_path -setup -from [get_ports {scan_in[*]}]
}
