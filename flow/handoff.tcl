# Timing model of one corner

source [file join [file dirname [info script]] stage.tcl]

set corner $::env(HANDOFF_CORNER)
set top $::env(LAYOUT_TOP)

# Typical corner of the kit
set cell_libs(typ) $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(typ) typ_1p20V_25C

read_libraries $corner
read_db $::env(LAYOUT_IN)

# Parasitics of the hand-off, extracted from the DEF
read_spef $::env(HANDOFF_SPEF)

# Timing model
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)

# The constraints leave both resets asynchronous and bound them only to the
# reset pins, an exception with -to that the model writer drops. We cut them
# from the model, or each view would carry a recovery arc against its clock
# that no hand-off constraint asks for.
set_false_path -from [get_ports {rst_n apb_rst_n}]
write_timing_model -library_name ${top}_$corner $::env(HANDOFF_LIB)

# Output paths of the sample stream
report_checks -path_delay max -through [get_ports tx_data*] -format end -group_path_count 3
report_checks -path_delay min -through [get_ports tx_data*] -format end -group_path_count 3
