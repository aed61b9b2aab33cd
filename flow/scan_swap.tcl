# Scan flop swap
# Every flop becomes its scan twin with the same name and connections. The twin's shift input
# takes the flop's own output until the chains are stitched after global placement, and its
# shift enable takes the scan enable port. The swap is an edit of the database rather than
# OpenROAD's scan insertion, which crashes on this kit once the grid is built and which not
# every tool that runs these scripts has.

set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable_net eq "NULL"} {
  error "port $scan_enable_port drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    continue
  }
  set twin [[ord::get_db] findMaster [dict get $scan_twins $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable_net
  set output [$scan_inst findITerm Q]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block ${name}_q]
  }
  [$scan_inst findITerm SCD] connect [$output getNet]
  incr swapped
}

set scan_masters [dict values $scan_twins]
set plain {}
foreach flop [all_registers -edge_triggered] {
  set master [[$block findInst [get_full_name $flop]] getMaster]
  if {![$master isBlock] && [lsearch -exact $scan_masters [$master getName]] < 0} {
    lappend plain "[get_full_name $flop] ([$master getName])"
  }
}
if {$plain ne {}} {
  error "flops without a scan twin: [join [lrange $plain 0 9] {, }]"
}
puts "scan swap: $swapped flops"

# Scan output gates
# Every scan output leaves through an AND with the scan enable, so that with scan_en at 0 the
# port stays low and the functional mode has no path to it. The gates go in here, ahead of
# global placement, because the lanes drive the top's scan outputs from the start, and the
# timing-driven placement would otherwise weigh those paths as failing by most of a period.
# The stitching connects each chain to its gate and moves the gate to its pin.
set gate_master [[ord::get_db] findMaster sg13g2_and2_1]
foreach port_name [port_bits scan_out] {
  set net [[$block findBTerm $port_name] getNet]
  if {$net eq "NULL"} {
    error "scan output $port_name is not connected"
  }
  set name [string map {[ _ ] {}} $port_name]
  set gate_net [odb::dbNet_create $block scan_gate_net_$name]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $gate_net
  }
  set gate [odb::dbInst_create $block $gate_master scan_gate_$name]
  [$gate findITerm A] connect $gate_net
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm X] connect $net
}
puts "scan swap: [llength [port_bits scan_out]] scan outputs gated"
