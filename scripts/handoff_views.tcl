# Reading the hand-off views into a timing session

source [file join [file dirname [info script]] .. flow settings.tcl]

set cell_libs(typ) $kit_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set sram_corner(typ) typ_1p20V_25C

# The SRAM views come from the kit's own library folder. The platform's copy
# of the 512x64 view gives a pin's max_capacitance as a quoted string, which
# a timer reads as almost nothing.
proc read_views {corners} {
  global cell_libs sram_masters sram_corner sram_dir
  set view_dir $::env(HANDOFF_DIR)
  set top $::env(HANDOFF_TOP)
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $cell_libs($corner)
    foreach master $sram_masters {
      read_liberty {*}$scope [file join $sram_dir lib ${master}_$sram_corner($corner).lib]
    }
  }
  read_verilog [file join $view_dir $top.v]
  link_design $top
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_spef {*}$scope [file join $view_dir ${top}_$corner.spef]
  }
}
