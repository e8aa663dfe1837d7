# ECO 1: repair on the extracted parasitics of the routed ECO layout
# The stage runs twice. The second round repairs on the extraction of the
# nets that the first one rerouted.

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] eco1_settings.tcl]

open_stage {slow fast} 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_parasitics $::env(LAYOUT_PARASITICS)

# Every cell of the release, read from the components of its DEF, is held
# as it is, so repair sizes and buffers only the ECO's own cells and nets.
set start_names [dict create]
set input [open $::env(ECO_START_DEF)]
set in_components 0
while {[gets $input line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set in_components 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) } $line -> name]} {
    dict set start_names $name 1
  }
}
close $input
set start_cells {}
foreach inst [[block] getInsts] {
  if {[dict exists $start_names [$inst getName]] && ![string match *fill* [[$inst getMaster] getName]]} {
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend start_cells $inst
    }
  }
}
if {[llength $start_cells] == 0} {
  error "no cell of the release found"
}
puts "eco1: [llength $start_cells] placed cells of the release held"

proc net_state {} {
  set state [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[$iterm getInst] getLocation]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

# The release's cells stay locked from here to the end. Repair legalises
# around a resized cell, and moved neighbours that were only marked
# do-not-touch by one site.
foreach inst $start_cells {
  $inst setPlacementStatus LOCKED
}

set report [open [report_file eco1_$::env(ECO_ROUND).txt] w]
puts $report [format "before: setup %.3f ns at slow, hold %.3f ns at fast" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

set nets_before [net_state]
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $eco1_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
puts $report [format "after repair, on the same parasitics: setup %.3f ns at slow, hold %.3f ns at fast" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
detailed_placement
check_placement -verbose

set touched 0
dict for {name pins} [net_state] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
global_route -end_incremental -congestion_report_file [report_file eco1_$::env(ECO_ROUND)_congestion.rpt]
filler_placement $fill_cells
global_connect
detailed_route -output_drc [report_file eco1_$::env(ECO_ROUND)_drc.rpt] -droute_end_iter $route_iterations

for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  if {[check_antennas -report_file [report_file eco1_$::env(ECO_ROUND)_antennas.rpt]] == 0} {
    break
  }
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc [report_file eco1_$::env(ECO_ROUND)_drc.rpt] -droute_end_iter $route_iterations
}
foreach inst $start_cells {
  $inst setPlacementStatus PLACED
}
puts $report "nets rerouted $touched"
close $report
save_stage 1
