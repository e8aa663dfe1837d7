# Slack of the paths that ECO 2 joins, in one mode, on extracted or estimated parasitics

source [file join [file dirname [info script]] stage.tcl]
source [file join [file dirname [info script]] eco2_connect.tcl]

set mode $::env(LAYOUT_MODE)
set label $::env(ECO_LABEL)
read_libraries {slow fast}
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
unset -nocomplain ::env(LAYOUT_SDC)
read_sdc [dict get $timing_modes $mode]

# The start database takes the patch in memory, to time it before routing.
set connections [eco2_read_connections $::env(ECO_CONNECTIONS)]
if {$::env(ECO_APPLY)} {
  eco2_apply $connections ""
}

# Placement estimates serve where no routes exist yet. They are compared with
# the start timed the same way, since they differ from extraction.
if {$::env(LAYOUT_PARASITICS) eq "placement"} {
  source $kit_dir/setRC.tcl
  estimate_parasitics -placement
} else {
  read_parasitics $::env(LAYOUT_PARASITICS)
}

set names {}
foreach connection $connections {
  set name [lindex $connection 2]
  if {$name ni $names} {
    lappend names $name
  }
}
set output [open [report_file eco2_paths_${label}_$mode.txt] w]
puts $output "# net setup_slow_ns hold_fast_ns slew_ns (worst path through the net, worst slew at its loads; - where none is timed)"
foreach name $names {
  set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
  if {$net eq ""} {
    puts $output "$name absent"
    continue
  }
  set slacks {}
  foreach {check corner} {max slow min fast} {
    set ends [find_timing_paths -through $net -path_delay $check -corner $corner]
    lappend slacks [expr {[llength $ends] ? [format %.4f [get_property [lindex $ends 0] slack]] : "-"}]
  }
  set slew 0.0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set slew [expr {max($slew, [get_property $pin slew_max])}]
  }
  lappend slacks [format %.4f $slew]
  puts $output "$name [join $slacks]"
}
puts $output [format "worst setup_slow_ns %.4f hold_fast_ns %.4f" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]
close $output

# Clock arrival at each register that the patch clocks, against the register bank
proc clock_arrival {pin corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp {\(clk \^\) r ([0-9.]+):([0-9.]+)} $text -> early late]} {
    error "eco2: no rising clk arrival at [get_full_name $pin]"
  }
  return $late
}

set output [open [report_file eco2_paths_${label}_$mode.txt] a]
foreach connection $connections {
  lassign $connection name pin net_name
  if {$pin ne "CLK" || [get_full_name [get_nets -of_objects [get_pins $name/CLK]]] ne $net_name} {
    continue
  }
  foreach corner {slow fast} {
    set bank {}
    foreach bank_pin [get_pins -quiet u_regs.*/CLK] {
      lappend bank [clock_arrival $bank_pin $corner]
    }
    set mean [expr {[tcl::mathop::+ {*}$bank] / [llength $bank]}]
    puts $output [format "clock %s %s late arrival %.4f, register bank %d sinks %.4f to %.4f (mean %.4f)" \
      $name $corner [clock_arrival [get_pins $name/CLK] $corner] [llength $bank] \
      [tcl::mathfunc::min {*}$bank] [tcl::mathfunc::max {*}$bank] $mean]
  }
}
close $output
