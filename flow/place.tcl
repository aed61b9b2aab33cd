# Placement

source [file join [file dirname [info script]] common.tcl]

load_design $build_dir/3_pdn.odb
load_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# Port buffers
# Every port is registered, but the register can settle far from its pin, and the parent then
# sees the whole wire at the port. A buffer at each pin keeps the port load to one cell input.
buffer_ports -buffer_cell $port_buffer_cell

source $flow_dir/edge_registers.tcl

# First global placement
global_placement -timing_driven -routability_driven -density $place_density

# Scan chains
source $flow_dir/scan_stitch.tcl

# Scan port buffers
# The chains reach their ports only now, after the port buffers went in, so each scan port
# whose net still meets a flop or a gate directly gets a buffer of its own.
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $port_buffer_cell} {
      set buffered 1
    }
  }
  if {!$buffered && [llength [$net getITerms]] > 0} {
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name scan_port_buffer -net_name scan_port_net
  }
}

# Electrical repair
estimate_parasitics -placement
repair_design

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Reports
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -format full_clock_expanded -digits 3

write_db $build_dir/4_place.odb
write_def $build_dir/4_place.def
write_verilog $build_dir/4_place.v
