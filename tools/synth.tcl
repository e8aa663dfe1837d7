# Synthesis of tarawera_ecr at the slow corner (gatesyn)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lanes $::env(LANES)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The cells' Liberty comes first because it sets the units. The macros'
# Liberty follows last.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner slow_1p08V_125C
set macros {
  RM_IHPSG13_1P_256x32_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_1P_512x64_c2_bm_bist
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$corner.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$corner.lib
}

# Scan flops are swapped in by the layout, and the clock gates come only from
# the RTL's own wrapper.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn*}

# Wires from the process, not the Liberty's wire-load model
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# Registers as written
# Sign-off compares the netlist with the RTL register by register, so no
# register may be merged, dropped for a constant value or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Units kept apart for the trial counts
if {$::env(SYNTH_HIERARCHY)} {
  set_keep_hierarchy {
    ecr_rx_path ecr_nco ecr_ref_delay ecr_canceller ecr_lane ecr_freq_loop
    ecr_capture ecr_regs ecr_apb_bridge ecr_reset_sync
  }
}

# Design
read_rtl -top $top -parameter LANES=$lanes {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)
set_dont_touch [get_cells -hierarchical -filter {ref_name == sg13g2_slgcp_1}]

synthesize -stages $out/stages

# Reports and netlist
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_worst_slack -min > $out/hold.txt
if {$::env(SYNTH_HIERARCHY)} {
  write_netlist -flat -paths $out/$top.v
} else {
  write_netlist $out/$top.v
}
