# Spare cells for metal-only ECOs, added after global placement

source [file join [file dirname [info script]] stage.tcl]

open_stage

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set row_height [microns [[[lindex [[block] getRows] 0] getSite] getHeight]]
set pitch_x [expr {($core_ux - $core_lx) / $spare_columns}]
set pitch_y [expr {($core_uy - $core_ly) / $spare_rows}]

# Keep-outs: every macro with its halo
set keepouts {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {[microns [$box xMin]] - $macro_halo}] [expr {[microns [$box yMin]] - $macro_halo}] \
      [expr {[microns [$box xMax]] + $macro_halo}] [expr {[microns [$box yMax]] + $macro_halo}]]
  }
}

# Nearest centre at which a group of this size clears every keep-out
# The candidates are the point itself and the places where the group just
# touches a keep-out's edge, which hold the nearest free place for boxes.
proc free_point {x y width height} {
  global keepouts core_lx core_ly core_ux core_uy
  set half_w [expr {$width / 2}]
  set half_h [expr {$height / 2}]
  set xs [list $x]
  set ys [list $y]
  foreach box $keepouts {
    lassign $box lx ly ux uy
    lappend xs [expr {$lx - $half_w}] [expr {$ux + $half_w}]
    lappend ys [expr {$ly - $half_h}] [expr {$uy + $half_h}]
  }
  set best {}
  set best_distance -1
  foreach cx $xs {
    if {$cx - $half_w < $core_lx || $cx + $half_w > $core_ux} {
      continue
    }
    foreach cy $ys {
      if {$cy - $half_h < $core_ly || $cy + $half_h > $core_uy} {
        continue
      }
      set clear 1
      foreach box $keepouts {
        lassign $box lx ly ux uy
        if {$cx + $half_w > $lx && $cx - $half_w < $ux && $cy + $half_h > $ly && $cy - $half_h < $uy} {
          set clear 0
          break
        }
      }
      set distance [expr {hypot($cx - $x, $cy - $y)}]
      if {$clear && ($best_distance < 0 || $distance < $best_distance)} {
        set best [list $cx $cy]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no free place for a spare group near $x $y"
  }
  return $best
}

# Groups
# Inputs go to the group's tie-low nets, at most spare_tie_loads on each, and
# outputs stay open. A flop's clock and reset are tied low too, so it takes no
# clock from the tree and stays in reset.
set db [ord::get_db]
set listing [open [report_file spares.txt] w]
puts $listing "# group kind grid_x grid_y x y moved_um cells"
set ties {}
set gates {}
set flops {}
set nets {}
set counts [dict create]
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set group [format "%s_r%d_c%02d" $spare_prefix $row $column]
    set kind [expr {$row < $spare_lane_rows ? "lane" : "north"}]

    set high [odb::dbNet_create [block] ${group}_hi]
    set tie_high [odb::dbInst_create [block] [$db findMaster $spare_tie_high] ${group}_tiehi]
    [$tie_high findITerm L_HI] connect $high
    set cells [list $tie_high]
    lappend ties $tie_high
    lappend nets $high
    set low_count 0
    set low_loads $spare_tie_loads

    foreach {name master lane_count north_count} $spare_kinds {
      set count [expr {$kind eq "lane" ? $lane_count : $north_count}]
      for {set index 1} {$index <= $count} {incr index} {
        set inst [odb::dbInst_create [block] [$db findMaster $master] ${group}_${name}_$index]
        foreach mterm [[$inst getMaster] getMTerms] {
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            if {$low_loads == $spare_tie_loads} {
              incr low_count
              set low [odb::dbNet_create [block] ${group}_lo_$low_count]
              set tie_low [odb::dbInst_create [block] [$db findMaster $spare_tie_low] ${group}_tielo_$low_count]
              [$tie_low findITerm L_LO] connect $low
              lappend cells $tie_low
              lappend ties $tie_low
              lappend nets $low
              set low_loads 0
            }
            [$inst findITerm [$mterm getName]] connect $low
            incr low_loads
          }
        }
        if {[[$inst getMaster] isSequential]} {
          lappend flops $inst
        } else {
          lappend gates $inst
        }
        lappend cells $inst
        dict incr counts $master
      }
    }

    # Lines of at most spare_group_width, which detailed placement legalizes
    set lines {{}}
    set line_width 0.0
    foreach inst $cells {
      set width [microns [[$inst getMaster] getWidth]]
      if {$line_width > 0 && $line_width + $width > $spare_group_width} {
        lappend lines {}
        set line_width 0.0
      }
      lset lines end [concat [lindex $lines end] [list $inst]]
      set line_width [expr {$line_width + $width}]
    }
    set height [expr {[llength $lines] * $row_height}]
    set grid_x [expr {$core_lx + ($column + 0.5) * $pitch_x}]
    set grid_y [expr {$core_ly + ($row + 0.5) * $pitch_y}]
    lassign [free_point $grid_x $grid_y $spare_group_width $height] x y
    set line_y [expr {$y - $height / 2}]
    foreach line $lines {
      set line_x [expr {$x - $spare_group_width / 2}]
      foreach inst $line {
        $inst setLocation [dbu $line_x] [dbu $line_y]
        $inst setPlacementStatus PLACED
        set line_x [expr {$line_x + [microns [[$inst getMaster] getWidth]]}]
      }
      set line_y [expr {$line_y + $row_height}]
    }
    puts $listing [format "%s %s %.2f %.2f %.2f %.2f %.1f %d" $group $kind $grid_x $grid_y $x $y \
      [expr {hypot($x - $grid_x, $y - $grid_y)}] [llength $cells]]
  }
}
close $listing

# Repair and resizing leave the gates, ties and tie nets alone. The flops are
# held only once the clock trees stand, because a dont_touch flop stops the
# tree builder (ODB-0370).
set_dont_touch [get_cells [lmap inst [concat $gates $ties] {$inst getName}]]
set_dont_touch [get_nets [lmap net $nets {$net getName}]]

dict for {master count} $counts {
  puts "spares: $count $master"
}
puts "spares: [expr {$spare_rows * $spare_columns}] groups, [expr {[llength $gates] + [llength $flops]}]\
  spare cells ([llength $flops] flops) and [llength $ties] tie cells"

save_stage
