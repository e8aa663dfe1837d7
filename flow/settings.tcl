# Layout settings of tarawera_ecr, by stage

# Kit
set kit_dir [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set sram_dir [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]
set tech_lef $kit_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/lef/sg13g2_stdcell.lef
set sram_masters {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
set cell_libs(slow) $kit_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set cell_libs(fast) $kit_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
set sram_corner(slow) slow_1p08V_125C
set sram_corner(fast) fast_1p32V_m55C
set site CoreSite
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set derate_early 0.95
set derate_late 1.05

# Floorplan
set core_utilisation 0.63
set core_aspect 1.6
# Margins are whole tracks in x and whole rows in y.
set core_margin {10.08 11.34}
# The outline was frozen at RTL freeze, from 63% starting utilisation at 1.6:1
# (die 2390.40 x 1504.44 um). Left empty, the core would be sized from each
# netlist and drift with synthesis.
set core_size {2370.24 1481.76}
set track_pitch_x 0.48
set track_pitch_y 0.42
set south_band_modules {*u_canceller.* *u_rx_path.* *u_nco.*}
set south_band_limits {0.5 0.7}

# Macros
set macro_halo 20.0
set macro_channel 40.0
set capture_channel 60.0
set macro_patterns {
  ref0 *u_ref_sram0*
  ref1 *u_ref_sram1*
  cor0 *u_cor_sram0*
  cor1 *u_cor_sram1*
  cap0 *u_cap_sram0*
  cap1 *u_cap_sram1*
}

# Pins
set pin_table [file normalize [file join [file dirname [info script]] .. doc interface.rst]]
set pin_layer(south) Metal2
set pin_layer(north) Metal2
set pin_layer(west) Metal3
set pin_layer(east) Metal3
set pin_pitch 4.8
set pin_macro_clearance 30.0

# Power grid
set supply_pin_layer TopMetal1
set rail_width 0.44
# Each Metal5 strap lies centred over a rail of its own net (VDD on odd rows,
# VSS on even ones), so the rails' via stacks to TopMetal1 pass it.
set strap_metal5 {-width 2.0 -spacing 1.78 -pitch 105.84 -offset 25.46 -starts_with POWER}
set strap_top {-width 4.0 -spacing 4.0 -pitch 75.6 -offset 18.9}
set strap_sram {-width 2.0 -spacing 2.0 -pitch 15.0 -offset 4.0}

# Scan
set scan_chains 16
set scan_apb_chain 15
set scan_clocks {clk apb_clk}
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_sync_first_stage {*_sync.meta*}
set scan_column_width 30.0
set port_buffer sg13g2_buf_2

# Placement
set place_density 0.68
set place_seed 1
set place_lane_guides 0
# Setup repair before detailed placement: at 7.0 ns, placement without it left
# the capture read enable behind a chain of slow size-1 buffers (-3.97 ns), a
# fault that only the clock stage's repair mended.
set place_repair_timing 1
set lane_pattern {*g_lane\[%d\].u_lane.*}
set lane_spine_width 240.0
set lane_guide_margin 30.0
# Partial sums of lag 2l, slices 0 and 1 of the lane's sums
set lane_handoff_pattern {\.u_lane\.g_sum\[[01]\]\.value_(re|im)(\[[0-9]+\])?([^\[]|$)}
set register_data_pin D
set source_cone_depth 4
set source_distance 40.0
# The kit's Liberty allows a fanout of 8, tighter than the SDC's 20, and
# sign-off holds every pin to it.
set place_max_fanout 8
set signal_layers Metal2-Metal5
set clock_layers Metal3-Metal5
set route_adjustment {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Spare cells
# Groups stand at the centres of a grid of spare_columns by spare_rows over
# the core, numbered from the south-west corner. The south spare_lane_rows
# rows hold lane groups, the others north groups. Each kind gives its cell
# and its count in a lane and in a north group.
set spare_prefix spare
set spare_columns 12
set spare_rows 8
set spare_lane_rows 6
set spare_kinds {
  nand2   sg13g2_nand2_2   3 2
  nor2    sg13g2_nor2_2    3 1
  a21o    sg13g2_a21o_1    1 1
  a21oi   sg13g2_a21oi_1   1 1
  inv     sg13g2_inv_4     2 1
  buf     sg13g2_buf_4     2 1
  mux2    sg13g2_mux2_1    1 1
  xor2    sg13g2_xor2_1    1 1
  sdfrbpq sg13g2_sdfrbpq_1 2 1
}
set spare_tie_low sg13g2_tielo
set spare_tie_high sg13g2_tiehi
# A tie cell drives no more inputs than the kit's fanout limit.
set spare_tie_loads 8
set spare_group_width 30.0
set spare_reach 150.0

# Clock tree
# Clusters of 8 keep the tree's leaves within the kit's fanout limit.
set cts_cluster_size 8
set cts_cluster_diameter 60.0
set cts_max_skew 0.15
set clock_ports {clk apb_clk}
set sram_clock_pin A_CLK
set sram_clock_lift 2
# Hold repair on placement and global-route estimates aims at the ECO
# stage's hold margin plus the 0.021 ns by which sign-off's hold fell short of
# the global-route estimate at the 5th percentile on route-04.
set hold_margin 0.07

# Repair on placement and global-route estimates aims this far past zero
# setup slack. On route-04, sign-off's slack of the endpoints within 0.5 ns
# of failing fell short of the global-route estimate by up to 0.083 ns at the
# 5th percentile (median 0.015 ns). The ECO stage mends the rest on extracted
# parasitics.
set setup_margin 0.1

# Extraction
# Sign-off extracts once with the kit's nominal rules, then times the slow
# corner at 1.12 and the fast one at 0.88 times that capacitance, with the
# resistance unchanged. The flow's extraction does the same.
set extraction_rules $kit_dir/rcx_patterns.rules
set extraction_scale {slow 1.12 fast 0.88}

# Routing
set antenna_cell sg13g2_antennanp
set antenna_margin 10
# Decap cells are left out, because they break rule M1.b of the kit.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations 64
set fill_excluded_layers {TopMetal2}

# ECO
# The ECO stage times on sign-off's own extraction, within 1 ps of sign-off's
# slack. It aims at 0.25 ns of setup slack, the margin of release 2.0, whose
# worst path (the capture SRAM's read) repair cannot shorten. It keeps 0.05 ns of hold slack at
# the fast corner for the chip's clock tree: the ports are timed from the mean
# clock arrival with no minimum input delay, so any skew between a
# neighbouring block's registers and ours comes off their hold slack. The
# repair also pads ends just above its aim, so where it works, hold lands
# near 0.1 ns.
set eco_setup_margin 0.25
set eco_hold_margin 0.05
set eco_antenna_rounds 3

# Timing of the final layout, in sign-off's modes at the flow's speed grade
# Make joins each mode's constraints into the folder of LAYOUT_SDC.
if {[info exists ::env(LAYOUT_SDC)]} {
  set sdc_folder [file dirname $::env(LAYOUT_SDC)]
  set timing_modes [list func $sdc_folder/func.sdc shift $sdc_folder/shift.sdc]
}

# Metal fill
# Fill keeps clock_fill_margin more from clock wires than from other metal.
# The nets of every setup path under fill_slack_guard at slow, in either mode,
# get the same spacing on their own layer and on the routing layers next to it.
# The guard is the largest setup loss to fill drawn as grounded metal at
# 7.0 ns with no timed keep-out (0.296 ns in func, 0.283 ns in shift), plus
# 0.05 ns for a later layout.
set clock_fill_margin 0.5
set fill_slack_guard 0.35

# Placement reports
set report_bin 50.0
set report_paths 20
set picture_width 900
set routed_picture_width 640

# Trial settings
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
