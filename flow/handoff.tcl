# Timing model of one mode at one corner

source [file join [file dirname [info script]] stage.tcl]

set corner $::env(HANDOFF_CORNER)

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

# In func the constraints leave both resets asynchronous and bound them only
# to the reset pins, an exception with -to that the model writer drops. We cut
# them from the model, or each view would carry a recovery arc against its
# clock that no hand-off constraint asks for. Shift holds both resets at 1.
set_false_path -from [get_ports {rst_n apb_rst_n}]

# The router's own settings of the model writer. By default the router times
# the inputs of a gate that carry one signal as switching together, which
# sign-off's timer does not, and on release 2.0 that put the hold of rx_valid
# 41 ps above flat timing at slow. The settings file turns it off.
if {[info exists ::env(HANDOFF_MODEL_SETUP)] && $::env(HANDOFF_MODEL_SETUP) ne ""} {
  source $::env(HANDOFF_MODEL_SETUP)
}

# Each view's library is named after its file, for example tarawera_ecr_shift_slow.
set view $::env(HANDOFF_LIB)
write_timing_model -library_name [file rootname [file tail $view]] $view

# Output paths of the sample stream
report_checks -path_delay max -through [get_ports tx_data*] -format end -group_path_count 3
report_checks -path_delay min -through [get_ports tx_data*] -format end -group_path_count 3
