# Timing of the final layout in one of sign-off's modes, on extracted parasitics

source [file join [file dirname [info script]] stage.tcl]

set mode $::env(LAYOUT_MODE)
if {![dict exists $timing_modes $mode]} {
  error "no mode $mode in timing_modes"
}

read_libraries {slow fast}
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1

# The functional constraints hold the test inputs at 0 only where LAYOUT_SDC
# is unset, as sign-off reads them, so it is taken out of the environment.
unset -nocomplain ::env(LAYOUT_SDC)
read_sdc [dict get $timing_modes $mode]
set corners [read_parasitics $::env(LAYOUT_PARASITICS)]

# Figures
lassign [cell_figures] cells area
set summary [open [report_file final_summary_$mode.txt] w]
puts $summary [format "cells %d" $cells]
puts $summary [format "area_um2 %.0f" $area]
foreach corner $corners {
  puts $summary [format "setup_%s_ns %.4f" $corner [sta::worst_slack -max -corner $corner]]
  puts $summary [format "hold_%s_ns %.4f" $corner [sta::worst_slack -min -corner $corner]]
}
puts $summary [format "setup_tns_ns %.4f" [sta::total_negative_slack -max]]
puts $summary [format "hold_tns_ns %.4f" [sta::total_negative_slack -min]]
close $summary

# Worst paths, setup at slow and hold at fast
set timing [report_file final_timing_$mode.txt]
report_clock_skew > $timing
report_checks -path_delay max -corner slow -group_path_count $report_paths \
  -fields {capacitance slew fanout} -digits 3 >> $timing
report_checks -path_delay min -corner fast -group_path_count $report_paths \
  -fields {capacitance slew fanout} -digits 3 >> $timing

# Slack of every endpoint, for comparison with other runs
set endpoints [report_file final_endpoints_$mode.txt]
report_checks -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 4 > $endpoints
report_checks -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
  -format end -digits 4 >> $endpoints
