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

save_stage
