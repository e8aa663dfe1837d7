# Functional mode of tarawera_ecr
# The speed grade's constraints come first and set the core period.

source /opt/signoff/sdc.tcl
if {![info exists ::core_period]} {
  error "read a speed grade's constraints (constraints/grade_*.sdc) first"
}

# Clocks
create_clock -name clk -period $::core_period [get_ports clk]
create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup $::core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -setup 0.6 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The flow sources this file again once the clock tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Test controls
# Scan shift and the reset bypass are off in functional use, so both test
# inputs are held at 0 and only functional paths are timed. The layout stages,
# which set LAYOUT_SDC, leave them free so that hold repair also covers the
# scan shift paths.
if {![info exists ::env(LAYOUT_SDC)]} {
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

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

# Sample streams
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 3.2 [get_ports rx_*]
set_input_delay {*}$core_clock -min 0.0 [get_ports rx_*]
set_output_delay {*}$core_clock -max 3.2 [get_ports tx_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports tx_*]

# Frequency word
set_input_delay {*}$core_clock -max 4.0 [get_ports fw_in*]
set_input_delay {*}$core_clock -min 0.0 [get_ports fw_in*]
set_output_delay {*}$core_clock -max 4.0 [get_ports fw_out*]
set_output_delay {*}$core_clock -min 0.0 [get_ports fw_out*]

# APB
set apb_clock [at_mean_arrival apb_clk]
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb_clock -max 9.0 $apb_inputs
set_input_delay {*}$apb_clock -min 0.0 $apb_inputs
set_output_delay {*}$apb_clock -max 9.0 $apb_outputs
set_output_delay {*}$apb_clock -min 0.0 $apb_outputs

# Scan chains, 0 to 14 on clk and 15 on apb_clk
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 3.2 [get_ports $core_scan_in]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 3.2 [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$apb_clock -max 8.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_clock -max 8.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb_clock -min 0.0 [get_ports {scan_out[15]}]

# Resets
# Both resets are asynchronous. We bound each to the reset pins of the
# registers, one core period, and drop its hold check. The bound stops at
# those pins on purpose: apb_rst_n also reaches apb_pready and apb_pslverr
# through the clear of its synchroniser, because the slave answers every access
# at once while in reset, and that change is asynchronous to apb_clk by
# design, so the port's 9 ns budget does not apply to it.
set_max_delay $::core_bound -ignore_clock_latency -from [get_ports {rst_n apb_rst_n}] -to [all_registers -async_pins]
set_false_path -hold -from [get_ports {rst_n apb_rst_n}]

# APB bridge
# Only the bridge crosses between the clocks. Its request, acknowledge and
# reset-state levels enter two-flop synchronisers, and the held transfer and
# read data stay still while the other side samples them. We bound every path
# between the clocks to one core period and drop its hold check.
set_max_delay $::core_bound -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks clk]
set_max_delay $::core_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_clk]
