# Top constraints for the func and shift modes, with the four lanes as hardened macros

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
    error "gccd.sdc: unknown mode $mode"
}

# Core clock
set clk_period [expr {$mode eq "shift" ? 40.0 : 6.45}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# APB clock
set pclk_period [expr {$mode eq "shift" ? 40.0 : 20.0}]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [get_clocks pclk]

# Crossings between clk and pclk
# The two clocks are asynchronous, and every crossing goes through a two-flop gccd_sync or a handshake
# qualified by one. In place of timing each path we bound it to one period of the clock that takes it,
# which is less than the synchronized request needs to reach the capture, and drop its hold check.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk] $pclk_period
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
if {$mode eq "shift"} {
    # Shift mode holds the scan muxes, clock gates and reset bypass in their test state, as the tester does while it shifts.
    set_case_analysis 1 [get_ports {scan_en test_mode}]
} else {
    # Functional mode runs with both test controls low, and shift mode times the scan paths.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Resets
# rst_n and presetn are asserted asynchronously and released through gccd_reset_sync in each domain.
# We bound each to the period of its own clock, which also holds the drop of det_ready, dec_valid
# and apb_pready to one cycle, and drop the hold checks, which an asynchronous assertion does not have.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $clk_period
set_max_delay -ignore_clock_latency -from [get_ports presetn] $pclk_period
set_false_path -hold -from [get_ports {rst_n presetn}]

set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Detector stream
set det_inputs [get_ports {det_valid det_data[*] det_last}]
set_input_delay {*}$core -max 2.6 $det_inputs
set_input_delay {*}$core -min 0.0 $det_inputs
set_output_delay {*}$core -max 2.6 [get_ports det_ready]
set_output_delay {*}$core -min 0.0 [get_ports det_ready]

# Decoded stream
set dec_outputs [get_ports {dec_valid dec_data[*] dec_last dec_status[*]}]
set_output_delay {*}$core -max 2.9 $dec_outputs
set_output_delay {*}$core -min 0.0 $dec_outputs
set_input_delay {*}$core -max 2.9 [get_ports dec_ready]
set_input_delay {*}$core -min 0.0 [get_ports dec_ready]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 9.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 9.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Scan ports
# Chains 0 to 16 are clocked by clk (four a lane, then the top's core chain) and chain 17 by pclk.
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
                                 scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
                                 scan_in[16] scan_en test_mode}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
                                  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
                                  scan_out[16]}]
set_input_delay {*}$core -max 10.0 $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
# Every scan_out leaves through a gate that scan_en closes, so func mode has no path to it to time.
set_output_delay {*}$core -max 10.0 $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$apb -max 10.0 [get_ports {scan_in[17]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[17]}]
set_output_delay {*}$apb -max 10.0 [get_ports {scan_out[17]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[17]}]
if {$mode eq "func"} {
    # scan_in reaches only the scan data pins of the first flops, which scan_en at 0 deselects, and the tester's
    # 10 ns does not fit the core period. So setup is timed in shift mode alone, at 40 ns, and hold stays timed.
    # make equiv-final-gccd proves that no scan_in value reaches an output, an SRAM or a lane pin other than
    # scan_in in this mode, and make equiv-final-gccd_lane proves the same inside the lanes. Each holds scan_en
    # at 0 and finds its level's final netlist equal to the RTL, which reads no scan_in.
    set_false_path -setup -from [get_ports {scan_in[*]}]
}
