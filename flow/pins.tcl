# Pin placement from the pin order table of the interface specification

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(LAYOUT_IN)

# Pin order table
set rows {}
set inside 0
set source [open $pin_table]
foreach line [split [read $source] \n] {
  if {[string match "*list-table:: Pin order*" $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^\S} $line]} {
    break
  }
  if {[regexp {^\s+\* -\s*(.*)$} $line -> cell]} {
    lappend rows [list [string trim $cell]]
  } elseif {[regexp {^\s+-\s*(.*)$} $line -> cell] && [llength $rows] > 0} {
    set last [lindex $rows end]
    lset rows end [linsert $last end [string trim $cell]]
  }
}
close $source
set rows [lrange $rows 1 end]
if {[llength $rows] == 0} {
  error "no pin order table in $pin_table"
}

# Pins by edge, in table order
set edges {south north west east}
foreach edge $edges {
  set order($edge) {}
}
foreach row $rows {
  lassign $row edge port bits
  set port [string map {` ""} $port]
  if {$bits eq ""} {
    lappend order($edge) $port
  } elseif {[regexp {^(\d+) to (\d+)$} $bits -> first last]} {
    set step [expr {$last >= $first ? 1 : -1}]
    for {set bit $first} {$bit != $last + $step} {incr bit $step} {
      lappend order($edge) "$port\[$bit\]"
    }
  } else {
    error "cannot read the bits '$bits' of $port"
  }
}

set listed {}
foreach edge $edges {
  foreach name $order($edge) {
    if {[[block] findBTerm $name] eq "NULL"} {
      error "$name is in the pin order table but not a port"
    }
    lappend listed $name
  }
}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $listed [$bterm getName]] < 0} {
    error "port [$bterm getName] is missing from the pin order table"
  }
}

set die [[block] getDieArea]
set die_ux [microns [$die xMax]]
set die_uy [microns [$die yMax]]
set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set centre_x [expr {round($die_ux / 2 / $track_pitch_x) * $track_pitch_x}]

proc macro_boxes {} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  return $boxes
}

# North and south
# Each edge is centred on its clock and reset pair, and the pitch shrinks
# where the capture macros leave less of the north edge free.
set pair(south) {clk rst_n}
set pair(north) {apb_clk apb_rst_n}
foreach edge {south north} {
  set names $order($edge)
  set middle [expr {([lsearch -exact $names [lindex $pair($edge) 0]] \
    + [lsearch -exact $names [lindex $pair($edge) 1]]) / 2.0}]
  set free_west [expr {$pin_macro_clearance}]
  set free_east [expr {$die_ux - $pin_macro_clearance}]
  if {$edge eq "north"} {
    foreach box [macro_boxes] {
      lassign $box lx ly ux uy
      if {$uy < $core_uy - 1} {
        continue
      }
      if {$ux < $centre_x} {
        set free_west [expr {max($free_west, $ux + $pin_macro_clearance)}]
      } else {
        set free_east [expr {min($free_east, $lx - $pin_macro_clearance)}]
      }
    }
  }
  set reach [expr {max($middle, [llength $names] - 1 - $middle)}]
  set room [expr {min($centre_x - $free_west, $free_east - $centre_x)}]
  set step [expr {2 * $track_pitch_x}]
  set pitch [expr {min($pin_pitch, floor($room / $reach / $step) * $step)}]
  if {$pitch < $step} {
    error "the $edge pins do not fit between [format %.1f $free_west] and [format %.1f $free_east] um"
  }
  set y [expr {$edge eq "south" ? 0 : $die_uy}]
  set index 0
  foreach name $names {
    set x [expr {$centre_x + ($index - $middle) * $pitch}]
    place_pin -pin_name $name -layer $pin_layer($edge) -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "%s: %d pins at %.2f um from %.2f to %.2f um" $edge [llength $names] $pitch \
    [expr {$centre_x - $middle * $pitch}] [expr {$centre_x + ([llength $names] - 1 - $middle) * $pitch}]]
}

# West and east
# The pins are spread over the edge below the macros that stand against it.
foreach edge {west east} {
  set names $order($edge)
  set top [expr {$core_uy - $pin_macro_clearance}]
  foreach box [macro_boxes] {
    lassign $box lx ly ux uy
    if {($edge eq "west" && $lx < $core_lx + 1) || ($edge eq "east" && $ux > $core_ux - 1)} {
      set top [expr {min($top, $ly - $pin_macro_clearance)}]
    }
  }
  set bottom [expr {$core_ly + $pin_macro_clearance}]
  set pitch [expr {($top - $bottom) / [llength $names]}]
  set x [expr {$edge eq "west" ? 0 : $die_ux}]
  set index 0
  foreach name $names {
    set y [expr {$bottom + ($index + 0.5) * $pitch}]
    set y [expr {round($y / $track_pitch_y) * $track_pitch_y}]
    place_pin -pin_name $name -layer $pin_layer($edge) -location [list $x $y] -force_to_die_boundary
    incr index
  }
  puts [format "%s: %d pins at %.2f um from %.2f to %.2f um" $edge [llength $names] $pitch \
    [expr {$bottom + 0.5 * $pitch}] [expr {$top - 0.5 * $pitch}]]
}

save_stage
