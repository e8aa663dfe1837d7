# Logic netlist of a routed layout, for gate-level runs of the testbench

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef [file join $sram_dir lef $master.lef]
}
read_def $::env(LATENCY_DEF)

# Fill, decap and antenna cells carry no logic.
set physical_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set name [$master getName]
    if {$name in $fill_cells || [string match *antenna* $name] || [string match *decap* $name]} {
      lappend physical_cells $name
    }
  }
}

write_verilog -remove_cells $physical_cells $::env(LATENCY_NETLIST)
puts "routed netlist: [llength [[ord::get_db_block] getInsts]] instances in the layout"
