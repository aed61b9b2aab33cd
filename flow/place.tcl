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
# whose net meets anything but one port buffer gets a buffer of its own, placed at the pin. A
# chain's last flop also drives its own logic, which insert_buffer would put behind the buffer
# too, so the cells move to a new net and the port keeps its own net, and with it its name.
set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
foreach bterm [$block getBTerms] {
  if {![string match scan_* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || ([llength $iterms] == 1
      && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $port_buffer_cell)} {
    continue
  }
  set name [string map {[ _ ] {}} [$bterm getName]]
  set cell_net [odb::dbNet_create $block scan_port_net_$name]
  $cell_net setSigType SIGNAL
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $cell_net
  }
  set buffer [odb::dbInst_create $block $port_buffer_master scan_port_buffer_$name]
  if {[$bterm getIoType] eq "OUTPUT"} {
    [$buffer findITerm A] connect $cell_net
    [$buffer findITerm X] connect $net
  } else {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $cell_net
  }
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan port [$bterm getName] buffered by scan_port_buffer_$name"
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
