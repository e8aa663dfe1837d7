# Floorplan: outline, rows, tracks and macros

source [file join [file dirname [info script]] stage.tcl]

read_kit
read_verilog $::env(LAYOUT_NETLIST)
link_design $::env(LAYOUT_TOP)

# Area as placed
# Flops are counted as the scan flops that replace them after this stage.
set twin [dict create {*}$scan_twins]
set owner [cell_owners $south_band_modules]
set cell_area 0.0
set macro_area 0.0
set south_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $twin [$master getName]]} {
    set master [[ord::get_db] findMaster [dict get $twin [$master getName]]]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $owner $inst] && [dict get $owner $inst] >= 0} {
      set south_area [expr {$south_area + $area}]
    }
  }
}

# Outline
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_master $found
  }
}
set site_width [microns [$site_master getWidth]]
set row_height [microns [$site_master getHeight]]
if {[llength $core_size] == 2} {
  lassign $core_size core_width core_height
} else {
  set core_total [expr {($cell_area + $macro_area) / $core_utilisation}]
  set core_height [expr {sqrt($core_total / $core_aspect)}]
  set core_width [expr {$core_aspect * $core_height}]
}
set rows [expr {round($core_height / $row_height)}]
set sites [expr {round($core_width / $site_width)}]
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um" \
  $core_width $core_height $die_width $die_height]
puts [format "area: cells %.0f um2, macros %.0f um2, utilisation %.1f%%" \
  $cell_area $macro_area [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# South band
# The lane block and spine take the share of the free core that their cells
# need at the average density.
set free_area [expr {$core_width * $core_height - $macro_area}]
set south_share [expr {$south_area / $cell_area * $free_area / ($core_width * $core_height)}]
lassign $south_band_limits least most
set south_share [expr {max($least, min($most, $south_share))}]
set south_band_height [expr {$south_share * $core_height}]
puts [format "south band: %.0f%% of the cell area, %.0f%% of the core height" \
  [expr {100 * $south_area / $cell_area}] [expr {100 * $south_share}]]

source [file join [file dirname [info script]] macros.tcl]

save_stage 1
