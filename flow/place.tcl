# Global placement

source [file join [file dirname [info script]] stage.tcl]

open_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Lane guides
# Each lane's registers and the gates that feed them are held to the lane's
# slot: lane 0 in the south row beside the spine, out to the west edge, back
# along the north row to the east edge, and along the south row to the spine.
if {$place_lane_guides} {
  set patterns {}
  while {1} {
    set pattern [format $lane_pattern [llength $patterns]]
    set found 0
    foreach inst [[block] getInsts] {
      if {[string match $pattern [plain_name $inst]]} {
        set found 1
        break
      }
    }
    if {!$found} {
      break
    }
    lappend patterns $pattern
  }
  set lanes [llength $patterns]
  if {$lanes == 0} {
    error "no lane matches $lane_pattern"
  }

  set core [[block] getCoreArea]
  set core_lx [microns [$core xMin]]
  set core_ly [microns [$core yMin]]
  set core_ux [microns [$core xMax]]
  set band_top [microns [$core yMax]]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match [dict get $macro_patterns ref0] [plain_name $inst]]} {
      set band_top [expr {[microns [[$inst getBBox] yMin]] - $macro_halo}]
    }
  }
  set centre_x [expr {($core_lx + $core_ux) / 2}]
  set row_height [expr {($band_top - $core_ly) / 2}]
  set spine_west [expr {$centre_x - $lane_spine_width / 2}]
  set spine_east [expr {$centre_x + $lane_spine_width / 2}]

  set north [expr {($lanes + 1) / 2}]
  set south_west [expr {($lanes - $north + 1) / 2}]
  set south_east [expr {$lanes - $north - $south_west}]
  set slots {}
  set width [expr {($spine_west - $core_lx) / $south_west}]
  for {set k 0} {$k < $south_west} {incr k} {
    lappend slots [list [expr {$spine_west - ($k + 1) * $width}] $core_ly \
      [expr {$spine_west - $k * $width}] [expr {$core_ly + $row_height}]]
  }
  set width [expr {($core_ux - $core_lx) / $north}]
  for {set k 0} {$k < $north} {incr k} {
    lappend slots [list [expr {$core_lx + $k * $width}] [expr {$core_ly + $row_height}] \
      [expr {$core_lx + ($k + 1) * $width}] $band_top]
  }
  if {$south_east > 0} {
    set width [expr {($core_ux - $spine_east) / $south_east}]
    for {set k 0} {$k < $south_east} {incr k} {
      lappend slots [list [expr {$core_ux - ($k + 1) * $width}] $core_ly \
        [expr {$core_ux - $k * $width}] [expr {$core_ly + $row_height}]]
    }
  }

  set owner [cell_owners $patterns]
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lassign [lindex $slots $lane] lx ly ux uy
    set lx [expr {max($core_lx, $lx - $lane_guide_margin)}]
    set ux [expr {min($core_ux, $ux + $lane_guide_margin)}]
    set uy [expr {min($band_top, $uy + $lane_guide_margin)}]
    set region [odb::dbRegion_create [block] lane$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $lx] [dbu $ly] [dbu $ux] [dbu $uy]
    set group [odb::dbGroup_create $region lane$lane]
    set members 0
    dict for {inst index} $owner {
      if {$index == $lane} {
        $group addInst $inst
        incr members
      }
    }
    puts [format "lane %d: %d cells in %.0f %.0f %.0f %.0f" $lane $members $lx $ly $ux $uy]
  }
}

global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Registers beside their sources
# Two kinds of register are drawn away from the logic that feeds them, and
# each goes back to its source with the gates of its load enable.
# - A register that takes SRAM read data: the read leaves about 1 ns of the
#   period, and on route-04 a buffer drove 104 fF to such a register 500 um
#   from the SRAM's pin.
# - A lane hand-off register: the partial sums of lag 2l leave the lane for
#   the carry register of the next lower lane, which has the whole period to
#   take them, but placement pulled them halfway there, so the adder output
#   drove a long wire inside the accumulate path (485 um at 1.2 ns of slew).
proc private_fanin {inst pins depth} {
  set cone {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$pins ne "" && [[$iterm getMTerm] getName] ni $pins} {
      continue
    }
    foreach source [$net getITerms] {
      set driver [$source getInst]
      if {![$source isOutputSignal] || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
        continue
      }
      set loads [expr {[llength [$net getITerms]] - 1}]
      if {$loads == 1 && $depth > 0} {
        lappend cone $driver {*}[private_fanin $driver "" [expr {$depth - 1}]]
      }
    }
  }
  return $cone
}

# Farthest driver of the cone's inputs, or an SRAM's pin where one feeds it
proc cone_source {register cone} {
  global register_data_pin
  lassign [$register getLocation] x y
  set best {}
  set distance -1
  set sram {}
  foreach inst [concat [list $register] $cone] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      if {$inst eq $register && [[$iterm getMTerm] getName] ni $register_data_pin} {
        continue
      }
      foreach source [$net getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || $driver in $cone} {
          continue
        }
        if {[[$driver getMaster] isBlock]} {
          set box [$source getBBox]
          set sram [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
          continue
        }
        lassign [$driver getLocation] sx sy
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$d > $distance} {
          set distance $d
          set best [list $sx $sy]
        }
      }
    }
  }
  if {$sram ne ""} {
    return [list sram {*}$sram]
  }
  return [list logic {*}$best]
}

set moved [dict create sram 0 handoff 0]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isSequential]} {
    continue
  }
  set enable [private_fanin $inst $register_data_pin $source_cone_depth]
  lassign [cone_source $inst $enable] kind x y
  if {$kind eq "sram"} {
    set target sram
  } elseif {[regexp $lane_handoff_pattern [plain_name $inst]]} {
    set target handoff
  } else {
    continue
  }
  lassign [$inst getLocation] rx ry
  if {$x eq "" || abs($x - $rx) + abs($y - $ry) < [dbu $source_distance]} {
    continue
  }
  foreach cell [concat [list $inst] $enable] {
    $cell setLocation $x $y
  }
  dict incr moved $target
}
puts "registers moved to their sources: [dict get $moved sram] beside SRAM pins,\
  [dict get $moved handoff] lane hand-off registers beside their adders"

save_stage
