# Parasitics and timing model of one corner

source [file join [file dirname [info script]] stage.tcl]

set corner $::env(HANDOFF_CORNER)
set top $::env(LAYOUT_TOP)

# Typical corner of the kit
set cell_libs(typ) $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(typ) typ_1p20V_25C

read_libraries $corner
read_db $::env(LAYOUT_IN)

# Parasitics
# The kit's extraction rules are nominal. Sign-off takes the slow corner at
# 1.12 and the fast one at 0.88 times the nominal capacitance, so we scale the
# SPEF's capacitance unit alike rather than every value.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set spef $::env(HANDOFF_SPEF)
write_spef $spef.nominal

set capacitance_scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set channel [open $spef.nominal]
set text [read $channel]
close $channel
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance_scale PF" text]} {
  error "no capacitance unit in $spef.nominal"
}
set channel [open $spef w]
puts -nonewline $channel $text
close $channel
unset text
file delete $spef.nominal

read_spef $spef

# Timing model
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
write_timing_model -library_name ${top}_$corner $::env(HANDOFF_LIB)

# Output paths of the sample stream
report_checks -path_delay max -through [get_ports tx_data*] -format end -group_path_count 3
report_checks -path_delay min -through [get_ports tx_data*] -format end -group_path_count 3
