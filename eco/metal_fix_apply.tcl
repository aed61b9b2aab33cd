# Metal fix, step 1: the spares' new connections on the ECO top's final database
# Every net that gains or loses a pin loses its wires here and is routed again in step 2, where
# all other wires are held. No cell is added, removed or moved.

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]

foreach name {GCCD_ECO_TOP GCCD_CONNECTIONS} {
  if {![info exists ::env($name)]} {
    error "environment variable $name is not set"
  }
}

foreach lef [lef_files] {
  require_file $lef
  read_lef $lef
}
foreach liberty [liberty_files slow] {
  require_file $liberty
  read_liberty $liberty
}
require_file $::env(GCCD_ECO_TOP)/7_final.odb
read_db $::env(GCCD_ECO_TOP)/7_final.odb
set block [ord::get_db_block]
set start_instances [llength [$block getInsts]]

# Connections
require_file $::env(GCCD_CONNECTIONS)
set connections_file [open $::env(GCCD_CONNECTIONS)]
set changed [dict create]
set count 0
foreach line [split [read $connections_file] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  lassign $line instance_name pin_name net_name
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "no instance $instance_name"
  }
  set iterm [$instance findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "no pin $pin_name on $instance_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match "metal_fix_*" $net_name]} {
      error "no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
    $net setSigType SIGNAL
  }
  # A spare taken into use is no longer dont_touch, nor is its tie net
  if {[string match "spare_*" $instance_name]} {
    $instance setDoNotTouch false
  }
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    $old_net setDoNotTouch false
    if {[$old_net getName] eq $net_name} {
      error "$instance_name/$pin_name is already on $net_name"
    }
    dict set changed [$old_net getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set changed $net_name 1
  incr count
}
close $connections_file

if {[llength [$block getInsts]] != $start_instances} {
  error "the instance count changed"
}

# The changed nets lose their wires.
set names [lsort [dict keys $changed]]
foreach name $names {
  set net [$block findNet $name]
  $net setDoNotTouch false
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  # A tie net whose every spare input the fix took keeps its tie cell alone
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2 && ![string match "spare_*_tie_net_*" $name]} {
    error "net $name is left with fewer than two pins"
  }
}
set names_file [open $build_dir/changed_nets.txt w]
puts $names_file [join $names "\n"]
close $names_file
puts "metal fix: $count pins connected, [llength $names] nets to route"

write_def $build_dir/patched.def
