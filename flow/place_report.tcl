# Density, congestion and timing of the placed design

source [file join [file dirname [info script]] stage.tcl]

open_stage
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Density map
# Cell area over the free area of each bin, macros and their halos taken out.
set bin [dbu $report_bin]
set core [[block] getCoreArea]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
array set used {}
array set blocked {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set halo [dbu $macro_halo]
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]
    for {set column 0} {$column < $columns} {incr column} {
      for {set row 0} {$row < $rows} {incr row} {
        set bx [expr {[$core xMin] + $column * $bin}]
        set by [expr {[$core yMin] + $row * $bin}]
        set ox [expr {max(0, min($ux, $bx + $bin) - max($lx, $bx))}]
        set oy [expr {max(0, min($uy, $by + $bin) - max($ly, $by))}]
        if {$ox > 0 && $oy > 0} {
          set key $column,$row
          set blocked($key) [expr {[info exists blocked($key)] ? $blocked($key) + double($ox) * $oy : double($ox) * $oy}]
        }
      }
    }
    continue
  }
  set column [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  set row [expr {([$box yMin] + [$box yMax]) / 2 - [$core yMin]}]
  set key [expr {$column / $bin}],[expr {$row / $bin}]
  set area [expr {double([$box dx]) * [$box dy]}]
  set used($key) [expr {[info exists used($key)] ? $used($key) + $area : $area}]
}
set density [open [report_file placed_density.txt] w]
set counts [dict create]
set worst {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line {}
  for {set column 0} {$column < $columns} {incr column} {
    set key $column,$row
    set free [expr {double($bin) * $bin - ([info exists blocked($key)] ? $blocked($key) : 0)}]
    if {$free < 0.25 * $bin * $bin} {
      append line "  ."
      continue
    }
    set share [expr {([info exists used($key)] ? $used($key) : 0) / $free}]
    append line [format " %2d" [expr {min(99, int(100 * $share))}]]
    dict incr counts [expr {min(10, int(10 * $share))}]
    lappend worst [list $share $column $row]
  }
  puts $density $line
}
puts $density ""
foreach decile [lsort -integer [dict keys $counts]] {
  puts $density [format "%3d%% to %3d%%: %d bins" [expr {10 * $decile}] [expr {10 * $decile + 10}] [dict get $counts $decile]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $worst] 0 9] {
  lassign $entry share column row
  puts $density [format "bin at %.0f %.0f um: %.0f%%" \
    [microns [expr {[$core xMin] + $column * $bin}]] [microns [expr {[$core yMin] + $row * $bin}]] [expr {100 * $share}]]
}
close $density

# Timing at the slow corner
estimate_parasitics -placement
report_tns > [report_file placed_timing.txt]
report_wns >> [report_file placed_timing.txt]
report_worst_slack -max >> [report_file placed_timing.txt]
report_worst_slack -min >> [report_file placed_timing.txt]
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 3 >> [report_file placed_timing.txt]
report_failing_paths -format tsv -max_count 200 -file [report_file placed_failing.tsv]
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end -digits 4 \
  > [report_file placed_endpoints.txt]

# Congestion
global_route -allow_congestion -congestion_report_file [report_file placed_congestion.rpt]

# Figures for the run records
write_summary placed_summary.txt [route_overflow [report_file placed_congestion.rpt]]
