# Power grid

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(LAYOUT_IN)

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and supply pins
# The TopMetal1 straps are the block's supply pins, and every rail reaches
# them through a via stack.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer {*}$strap_top
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# Metal5 straps
# They are a grid of their own, because straps in the rails' grid block the
# via stacks beside them and leave rails unconnected (PDN-0179).
define_pdn_grid -name metal5 -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid metal5 -layer Metal5 {*}$strap_metal5
add_pdn_stripe -grid metal5 -layer $supply_pin_layer {*}$strap_top
add_pdn_connect -grid metal5 -layers [list Metal5 $supply_pin_layer]

# SRAM grid
# Metal5 straps cross the Metal4 supply pins of every SRAM, VDD! near the
# periphery included, and join the TopMetal1 straps above. Its halo is half
# the rows' one, so that the rails beside a macro still reach the straps.
define_pdn_grid -name sram -macro -cells [join $sram_masters |] -halo [expr {$macro_halo / 2}] \
  -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 {*}$strap_sram
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $supply_pin_layer]

pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage
