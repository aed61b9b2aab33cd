# Timing through the counters' clear pins into the APB read data, at one corner
# The counters' clear comes from a pclk register, so a read in the next pclk cycle must find them
# settled. The timer leaves paths through clear and preset pins out unless asked, so this run
# turns them on and times only those paths.

foreach name {GCCD_BUILD GCCD_LANE GCCD_KIT GCCD_CORNER GCCD_SDC GCCD_REPORT PDK_ROOT} {
  if {![info exists ::env($name)]} {
    puts "Error: environment variable $name is not set"
    exit 2
  }
}
set corner $::env(GCCD_CORNER)
set failures {}
set lines {}

array set cell_views {slow sg13g2_stdcell_slow_1p08V_125C fast sg13g2_stdcell_fast_1p32V_m40C}
array set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
array set lane_views {slow slow fast fast}
if {![info exists cell_views($corner)]} {
  puts "Error: unknown corner $corner"
  exit 2
}
set inputs [list $::env(GCCD_KIT)/$cell_views($corner).lib \
  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_$sram_views($corner).lib \
  $::env(GCCD_LANE)/gccd_lane_$lane_views($corner).lib $::env(GCCD_BUILD)/7_final.v $::env(GCCD_BUILD)/7_final.spef]
foreach path $inputs {
  if {![file readable $path]} {
    puts "Error: missing input $path"
    exit 2
  }
}
foreach path [lrange $inputs 0 2] {
  read_liberty $path
}
read_verilog $::env(GCCD_BUILD)/7_final.v
link_design gccd
set ::env(SIGNOFF_MODE) func
read_sdc $::env(GCCD_SDC)
read_spef $::env(GCCD_BUILD)/7_final.spef
set_propagated_clock [all_clocks]
set sta_preset_clear_arcs_enabled 1

set source [get_pins {u_apb_cross_reset_sync.u_sync.q$_DFF_PN0_/CLK}]
set reads [get_pins {u_apb_regs.apb_prdata*/D}]
if {[llength $source] != 1 || [llength $reads] != 32} {
  puts "Error: found [llength $source] source pins and [llength $reads] read data pins"
  exit 2
}

# A deliberately short bound, for the self-test
if {[info exists ::env(GCCD_CLEAR_SELFTEST)]} {
  set_max_delay 2.0 -from $source -to $reads
  lappend lines "self-test: 2.0 ns bound from the synchronizer to the read data"
}

set check [expr {$corner eq "slow" ? "max" : "min"}]
# In func mode the synchronizer reaches the read data only through clear pins, which each path
# must show.
set paths [find_timing_paths -from $source -to $reads -path_delay $check -group_path_count 1000 -endpoint_path_count 1]
if {[llength $paths] == 0} {
  puts "Error: no path from the synchronizer to the read data"
  exit 2
}
set worst ""
set clears {}
foreach path $paths {
  set pins [lmap point [get_property $path points] { get_full_name [get_property $point pin] }]
  set through [lsearch -all -inline -glob $pins */RESET_B]
  if {[llength $through] != 1} {
    puts "Error: a path to [get_full_name [get_property $path endpoint]] passes [llength $through] clear pins"
    exit 2
  }
  lappend clears {*}$through
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set endpoint [get_full_name [get_property $path endpoint]]
  }
}
set clears [lsort -unique $clears]
set kind [expr {$check eq "max" ? "setup" : "hold"}]
lappend lines "clear paths at the $corner corner: [llength $paths] read data bits reached through [llength $clears] clear pins"
lappend lines [format "worst %s slack %.3f ns at %s" $kind $worst $endpoint]
if {$worst < 0} {
  lappend failures "$kind slack [format %.3f $worst] ns"
}
lappend lines [expr {$failures eq {} ? "CLEAR TIMING PASS" : "CLEAR TIMING FAIL: [join $failures {, }]"}]
set stream [open $::env(GCCD_REPORT) w]
puts $stream [join $lines \n]
close $stream
puts [join $lines \n]
exit [expr {$failures eq {} ? 0 : 1}]
