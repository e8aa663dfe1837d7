# Logic netlist of a routed layout, for the scan shift and gate-level runs

source [file join [file dirname [info script]] stage.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [sram_file $master lef]
}
read_def $::env(SCAN_DEF)

# Fill, decap and antenna cells have no logic, so they are left out.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {$name in $fill_cells || [string match *antenna* $name] || [string match *decap* $name]} {
      lappend physical_cells $name
    }
  }
}

file mkdir [file dirname $::env(SCAN_NETLIST)]
write_verilog -remove_cells $physical_cells $::env(SCAN_NETLIST)
puts "scan netlist: [llength [[block] getInsts]] instances in the layout"
