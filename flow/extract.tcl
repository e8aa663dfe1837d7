# Parasitics of a routed stage, one SPEF per timing corner

source [file join [file dirname [info script]] stage.tcl]

# The layout comes as DEF, because this step runs in OpenROAD, whose extractor
# is the one that sign-off runs.
read_lefs
read_def $::env(LAYOUT_IN)

extract_parasitics -ext_model_file $extraction_rules
set stem [file rootname $::env(LAYOUT_OUT)]
set nominal $stem.nominal.spef
write_spef $nominal

# Corner copies
# Only the capacitance unit changes (for example *C_UNIT 1.12 PF), so every
# ground and coupling capacitance takes the corner's factor and the
# resistances stay nominal.
set listing {}
foreach {corner scale} $extraction_scale {
  set input [open $nominal]
  set path $stem.$corner.spef
  set output [open $path.new w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> unit name]} {
      puts $output [format "*C_UNIT %s %s" [expr {$unit * $scale}] $name]
      set scaled 1
      break
    }
    puts $output $line
  }
  if {!$scaled} {
    error "no *C_UNIT line in $nominal"
  }
  fcopy $input $output
  close $input
  close $output
  file rename -force $path.new $path
  puts [format "extraction: %s at %.2f times the nominal capacitance" $path $scale]
  lappend listing "$corner $path"
}
file delete $nominal

# The stage's own file lists the corner copies, so it is written last.
set output [open $::env(LAYOUT_OUT) w]
puts $output [join $listing \n]
close $output
