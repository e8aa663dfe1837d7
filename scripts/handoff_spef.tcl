# Parasitics of the routed layout, one SPEF per corner

source [file join [file dirname [info script]] .. flow settings.tcl]

set top $::env(HANDOFF_TOP)
set view_dir $::env(HANDOFF_DIR)

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  set found 0
  foreach folder [list $kit_dir $sram_dir] {
    set path [file join $folder lef $master.lef]
    if {[file exists $path]} {
      read_lef $path
      set found 1
      break
    }
  }
  if {!$found} {
    error "no LEF of $master"
  }
}
read_def $::env(HANDOFF_DEF)

# The layout is read from its DEF, since the layout database is in the
# place-and-route tool's own format.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
set nominal [file join $view_dir ${top}_nominal.spef]
write_spef $nominal

# Corners
# The kit's rules are nominal. Sign-off takes the slow corner at 1.12 and the
# fast one at 0.88 times the nominal capacitance, so each copy carries its
# factor in the capacitance unit (for example *C_UNIT 1.12 PF).
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set input [open $nominal]
  set output [open [file join $view_dir ${top}_$corner.spef] w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {$line eq "*C_UNIT 1 PF"} {
      puts $output "*C_UNIT $scale PF"
      set scaled 1
      break
    }
    puts $output $line
  }
  if {!$scaled} {
    error "no capacitance unit in $nominal"
  }
  fcopy $input $output
  close $input
  close $output
}
file delete $nominal
