# Edge registers
# The fill and drain hops are registered at every lane edge, so that no wire crosses more than
# one lane width in a cycle. The registers behind each group of edge pins, with the buffers
# between, are held to a strip along that edge in the band between the SRAMs. The placer keeps
# other cells out of such a region, so each strip is only as wide as its cells need at the
# given density. A register between pins of two strips stays in the first, so the near edge
# is listed first: the copy of a fill row to the far edge and the merge of a far drain row
# then cross the lane on the far side of their register, and the parent's side of the hop
# stays short.

proc is_flop {inst} {
  global scan_twins
  return [expr {[lsearch -exact [dict values $scan_twins] [[$inst getMaster] getName]] >= 0}]
}

proc is_buffer {inst} {
  foreach pattern {sg13g2_buf_* sg13g2_inv_*} {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Flops that a net reaches through buffers, those it feeds or the one that drives it, and the
# buffers on the way
proc edge_cells {net direction} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 4 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {$direction eq "in" && [$iterm isInputSignal]} {
          if {[is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
            lappend found $inst
          } elseif {[is_buffer $inst]} {
            lappend found $inst
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          }
        } elseif {$direction eq "out" && [$iterm isOutputSignal]} {
          if {[is_flop $inst]} {
            lappend found $inst
          } elseif {[is_buffer $inst]} {
            lappend found $inst
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# Band between the SRAM halos
set band_low [[$block getCoreArea] yMin]
set band_high [[$block getCoreArea] yMax]
set middle [expr {($band_low + $band_high) / 2}]
set halo_dbu [expr {round($sram_halo * $dbu)}]
foreach sram [instances_of $sram_master] {
  set box [$sram getBBox]
  if {[$box yMax] < $middle} {
    set band_low [expr {max($band_low, [$box yMax] + $halo_dbu)}]
  } else {
    set band_high [expr {min($band_high, [$box yMin] - $halo_dbu)}]
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core [$block getCoreArea]
foreach {label source pattern} $edge_strips {
  # Edge pins, either the level's ports or the pins of one lane in name order
  set pins {}
  if {$source eq "ports"} {
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend pins [list [$bterm getNet] [$bterm getIoType]]
        set edge_x [expr {([[$bterm getBBox] xMin] + [[$bterm getBBox] xMax]) / 2}]
      }
    }
    set inward [expr {$edge_x < ([$core xMin] + [$core xMax]) / 2 ? 1 : -1}]
  } else {
    set lane [lindex [instances_of $lane_master] $source]
    foreach iterm [$lane getITerms] {
      if {[string match $pattern [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        # A lane input is an output of the top, and the other way round
        lappend pins [list [$iterm getNet] [expr {[$iterm isInputSignal] ? "OUTPUT" : "INPUT"}]]
      }
    }
    set box [$lane getBBox]
    set facing_east [expr {[$box xMin] + [$box xMax] < [$core xMin] + [$core xMax]}]
    set edge_x [expr {$facing_east ? [$box xMax] : [$box xMin]}]
    set inward [expr {$facing_east ? 1 : -1}]
  }
  if {$pins eq {}} {
    error "edge strip $label: no pins match $pattern"
  }

  set cells {}
  foreach pin $pins {
    lassign $pin net direction
    lappend cells {*}[edge_cells $net [expr {$direction eq "INPUT" ? "in" : "out"}]]
  }
  set cells [lmap cell [lsort -unique $cells] {expr {[$cell getGroup] eq "NULL" ? $cell : [continue]}}]
  if {$cells eq {}} {
    puts "edge strip $label: no registers of its own"
    continue
  }

  # Strip on the inner side of the pins
  # At least three of its widest cells side by side, so that legalizing and resizing find room
  set area 0
  set widest 0
  foreach cell $cells {
    set master [$cell getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    set widest [expr {max($widest, [$master getWidth])}]
  }
  set width [expr {max($area / ($band_high - $band_low) / $edge_strip_density, 3 * $widest)}]
  set width [expr {int(ceil($width / $site_width)) * $site_width}]
  set edge_x [expr {max([$core xMin], min([$core xMax], $edge_x))}]
  set x0 [expr {min($edge_x, $edge_x + $inward * $width)}]
  set x1 [expr {max($edge_x, $edge_x + $inward * $width)}]

  set region [odb::dbRegion_create $block $label]
  odb::dbBox_create $region $x0 $band_low $x1 $band_high
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $label]
  foreach cell $cells {
    $group addInst $cell
  }
  puts [format "edge strip %s: %d cells of %d pins between x %.2f and %.2f um" \
    $label [llength $cells] [llength $pins] [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}]]
}
