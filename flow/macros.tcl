# SRAM placement, sourced by the floorplan

# Macros by query
set sram [dict create]
foreach inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach {key pattern} $macro_patterns {
    if {[string match $pattern [plain_name $inst]]} {
      if {[dict exists $sram $key]} {
        error "$pattern matches [dict get $sram $key] and [$inst getName]"
      }
      dict set sram $key $inst
    }
  }
}
foreach {key pattern} $macro_patterns {
  if {![dict exists $sram $key]} {
    error "no macro matches $pattern"
  }
}

set core [[block] getCoreArea]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set centre_x [expr {($core_lx + $core_ux) / 2}]

proc macro_width {key} {
  return [microns [[[dict get $::sram $key] getMaster] getWidth]]
}

proc macro_height {key} {
  return [microns [[[dict get $::sram $key] getMaster] getHeight]]
}

# Positions are snapped to the manufacturing grid, and to the site and row
# grid where no core edge sets them.
proc snap {value step origin} {
  return [expr {$origin + round(($value - $origin) / $step) * $step}]
}

proc put_macro {key x y} {
  set inst [dict get $::sram $key]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set x [expr {round([dbu $x] / double($grid)) * $grid}]
  set y [expr {round([dbu $y] / double($grid)) * $grid}]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  puts [format "%s %s at %.3f %.3f" $key [$inst getName] [microns $x] [microns $y]]
}

# Capture macros in the north corners
set capture_y [expr {$core_uy - [macro_height cap0]}]
put_macro cap0 $core_lx $capture_y
put_macro cap1 [expr {$core_ux - [macro_width cap1]}] $capture_y

# Correlator macros under them on the west and east edges
set correlator_y [expr {$capture_y - $capture_channel - [macro_height cor0]}]
put_macro cor0 $core_lx $correlator_y
put_macro cor1 [expr {$core_ux - [macro_width cor1]}] $correlator_y

# Reference macros astride the centre line, north of the lane block
set reference_y [snap [expr {$core_ly + $south_band_height + $macro_halo}] $row_height $core_ly]
set reference_x [snap [expr {$centre_x - $macro_channel / 2 - [macro_width ref0]}] $site_width $core_lx]
put_macro ref0 $reference_x $reference_y
put_macro ref1 [expr {$reference_x + [macro_width ref0] + $macro_channel}] $reference_y

set reference_right [expr {$reference_x + 2 * [macro_width ref0] + $macro_channel}]
set beside_west [expr {$reference_x - $macro_channel < $core_lx + [macro_width cor0]}]
set beside_east [expr {$reference_right + $macro_channel > $core_ux - [macro_width cor1]}]
if {($beside_west || $beside_east) && $reference_y + [macro_height ref0] + $macro_channel > $correlator_y} {
  error "the core is too small: reference and correlator macros meet"
}

# Rows
# The channels between macros keep their rows, so the registers at the
# capture macros' pins can stand right under them.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
