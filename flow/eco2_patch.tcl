# ECO 2: metal-only patch of spare cells on the routed layout, then incremental routing

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(LAYOUT_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

source [file join [file dirname [info script]] eco2_connect.tcl]
set connections [eco2_read_connections $::env(ECO_CONNECTIONS)]

set cells_before [dict create]
foreach inst [[block] getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental
set report [open [report_file eco2_patch.txt] w]
set touched [eco2_apply $connections $report]

# Every net that changed is routed again.
foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  puts $report [format "net %s loads %d -> %d" [string map {\\ ""} $name] [dict get $touched $name] \
    [eco2_net_loads $net]]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

global_route -end_incremental -congestion_report_file [report_file eco2_congestion.rpt]
detailed_route -output_drc [report_file eco2_drc.rpt] -droute_end_iter $route_iterations

# Antenna repair would add diodes, which a metal-only change cannot, so a
# violation stops the stage.
set antennas [check_antennas -report_file [report_file eco2_antennas.rpt]]
puts $report "antenna violations $antennas"

# Every cell of the start is still there, in its place and at its size.
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
    incr changed
  }
}
set changed [expr {$changed + [dict size $cells_before] - [llength [[block] getInsts]]}]
puts $report "cells changed $changed"
close $report

if {$antennas > 0 || $changed > 0} {
  error "eco2: $antennas antenna violations, $changed cells changed"
}
save_stage 1
