# Clock trees, then setup and hold repair at both corners

source [file join [file dirname [info script]] stage.tcl]

open_stage {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Trees
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again before the repair.
set ::clock_tree_built 1
read_constraints

# Repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set timing [report_file cts_timing.txt]
report_clock_skew > $timing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5 >> $timing
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 >> $timing
}
write_summary cts_summary.txt

save_stage
