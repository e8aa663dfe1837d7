# Scan shift mode of tarawera_ecr
# The speed grade's constraints come first and set the bound on crossings.

source /opt/signoff/sdc.tcl
if {![info exists ::core_bound]} {
  error "read a speed grade's constraints (constraints/grade_*.sdc) first"
}

# Clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name apb_clk -period 40.0 [get_ports apb_clk]
set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sources this file again once the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Shift selects the scan input of every flop, opens every clock gate and
# bypasses both reset synchronisers.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
# The tester holds both resets released while the chains shift, so with the
# synchronisers bypassed no reset pin moves.
set_case_analysis 1 [get_ports {rst_n apb_rst_n}]

# Margins
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 20 [current_design]

# Drivers and loads
# Sign-off holds every input to a driving cell, the clock ports too. In the
# chip the clock ports are driven by the chip's tree, and a cell there is
# timed one way in front of the routed clock net and another in front of a
# timing view's pin, which put release 2.1's views up to 2.8 ps off flat
# timing. The hand-off files (HANDOFF_TOP set) therefore drive both clock
# ports by a ramp of 150 ps at every corner, the kit's clock slew bar at
# typical, which the chip's tree must meet at every clock pin it reaches.
if {[info exists ::env(HANDOFF_TOP)]} {
  set_input_transition 0.15 [get_ports {clk apb_clk}]
  set driven_inputs [all_inputs -no_clocks]
} else {
  set driven_inputs [all_inputs]
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X $driven_inputs
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports fw_out*]

# Scan chains, 0 to 14 on clk and 15 on apb_clk
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival apb_clk]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 16.0 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 16.0 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$apb_clock -max 16.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 16.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[15]}]

# Functional ports
set core_inputs [get_ports {rx_* fw_in*}]
set core_outputs [get_ports {tx_* fw_out*}]
set_input_delay {*}$core_clock -max 16.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max 16.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 16.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 16.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# APB bridge
# Chains never mix clocks, but the bridge's functional paths between the
# clocks remain in the netlist. We bound them as in functional mode and drop
# their hold check.
set_max_delay $::core_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $::core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
