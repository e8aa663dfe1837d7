# ECO on the routed layout: repair on extracted parasitics, then incremental routing

source [file join [file dirname [info script]] stage.tcl]

open_stage {slow fast} 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_parasitics $::env(LAYOUT_PARASITICS)

proc figures {} {
  return [list \
    [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max] \
    [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min]]
}

# Cells and connections before
# Filler cells are left out, since they are removed and placed again anyway.
proc cell_state {} {
  set state [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]]} {
      continue
    }
    dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

foreach name {eco_congestion.rpt eco_drc.rpt eco_antennas.rpt} {
  file delete [report_file $name]
}

set before [figures]
lassign $before setup_before setup_tns_before hold_before hold_tns_before
puts [format "eco: before, setup %.3f ns at slow (TNS %.3f), hold %.3f ns at fast (TNS %.3f)" {*}$before]

set report [open [report_file eco.txt] w]
puts $report "ECO on the routed layout, timed on extracted parasitics at the sign-off corners"
puts $report [format "aim: setup %.3f ns at slow, hold %.3f ns at fast" $eco_setup_margin $eco_hold_margin]
puts $report [format "before: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" {*}$before]
set timing [report_file eco_timing.txt]
report_checks -path_delay max -corner slow -group_path_count 20 -format end > $timing
report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $timing

# Repair and incremental routing
# Global routing follows the changes from the start, and rebuilds the guides
# of the nets that change.
proc repair_and_route {setup_before} {
  global eco_setup_margin eco_hold_margin fill_cells route_iterations eco_antenna_rounds
  global antenna_cell antenna_margin

  set cells_before [cell_state]
  set nets_before [net_state]
  remove_fillers
  global_route -start_incremental
  if {$setup_before < $eco_setup_margin} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  repair_timing -hold -hold_margin $eco_hold_margin
  set repaired [figures]

  # Only new and resized cells move: every other cell is locked while the
  # placement is legalised.
  set cells_after [cell_state]
  set locked {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [dict get $cells_after $name]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set cells_after [cell_state]
  set changes [dict create added {} resized {} moved {}]
  dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
      dict lappend changes added $name
    } elseif {[lindex [dict get $cells_before $name] 0] ne [lindex $state 0]} {
      dict lappend changes resized $name
    } elseif {[dict get $cells_before $name] ne $state} {
      dict lappend changes moved $name
    }
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
      incr removed
    }
  }

  # Every net whose pins changed or moved loses its wires and is routed again.
  set nets_after [net_state]
  set touched [dict create]
  dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
      dict set touched $name 1
    }
  }
  foreach name [concat [dict get $changes resized] [dict get $changes moved]] {
    foreach iterm [[[block] findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name [dict keys $touched] {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -congestion_report_file [report_file eco_congestion.rpt]

  filler_placement $fill_cells
  global_connect
  detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter $route_iterations

  # Antenna rounds
  # Rerouted nets can break the antenna rules again.
  for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
    if {[check_antennas -report_file [report_file eco_antennas.rpt]] == 0} {
      break
    }
    repair_antennas $antenna_cell -ratio_margin $antenna_margin
    detailed_placement
    detailed_route -output_drc [report_file eco_drc.rpt] -droute_end_iter $route_iterations
  }

  dict set changes repaired $repaired
  dict set changes removed $removed
  dict set changes rerouted [dict size $touched]
  dict set changes masters $cells_after
  return $changes
}

set listing [open [report_file eco_cells.txt] w]
if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin} {
  puts "eco: nothing to fix"
  puts $report "nothing to fix: 0 cells added, 0 resized, 0 moved, 0 removed, 0 nets rerouted"
} else {
  set changes [repair_and_route $setup_before]
  puts $report [format "after repair, on the same parasitics: setup %.3f ns (TNS %.3f), hold %.3f ns (TNS %.3f)" \
    {*}[dict get $changes repaired]]
  puts $report [format "cells: %d added, %d resized, %d moved, %d removed" \
    [llength [dict get $changes added]] [llength [dict get $changes resized]] \
    [llength [dict get $changes moved]] [dict get $changes removed]]
  puts $report [format "nets rerouted: %d" [dict get $changes rerouted]]
  foreach kind {added resized moved} {
    foreach name [dict get $changes $kind] {
      puts $listing "$kind $name [lindex [dict get $changes masters $name] 0]"
    }
  }
}
puts $report "timing on the extraction after the ECO: final_summary_func.txt, final_summary_shift.txt"
close $listing
close $report

save_stage 1
