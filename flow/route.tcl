# Global and detailed routing

source [file join [file dirname [info script]] stage.tcl]

open_stage {slow fast} 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global routes and repair on their wires
global_route -congestion_report_file [report_file route_congestion.rpt]
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -congestion_report_file [report_file route_congestion.rpt]
repair_antennas $antenna_cell -ratio_margin $antenna_margin

# Timing on the global routes
# The ECO stage times the detailed routes on extracted parasitics.
estimate_parasitics -global_routing
set timing [report_file route_timing.txt]
report_clock_skew > $timing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5 >> $timing
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 >> $timing
}
write_summary route_summary.txt [route_overflow [report_file route_congestion.rpt]]

# Fill cells go in before the detailed route, which then routes around them.
filler_placement $fill_cells
global_connect

detailed_route -output_drc [report_file route_drc.rpt] -droute_end_iter $route_iterations
check_antennas -report_file [report_file route_antennas.rpt]
save_stage 1
