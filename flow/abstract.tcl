# Abstract and netlist of the routed layout

source [file join [file dirname [info script]] stage.tcl]

set top $::env(LAYOUT_TOP)
set out_dir $::env(HANDOFF_DIR)

read_db $::env(LAYOUT_IN)

# The antenna figures of the pins are written over afterwards from the DEF.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_ABSTRACT)

# Fill and decap cells have no signal pin, so the netlist leaves them out.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      lappend physical_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_cells $out_dir/$top.v
