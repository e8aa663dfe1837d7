# Port arcs of one mode and corner, timed flat or through the Liberty view

source [file join [file dirname [info script]] handoff_views.tcl]

set side $::env(HANDOFF_ARC_SIDE)
set corner $::env(HANDOFF_CORNER)

# Design
# The view stands alone in a wrapper with the block's ports, as the top
# instantiates it. The kit's cells are read for the driving cell.
if {$side eq "flat"} {
  read_views [list $corner]
} elseif {$side eq "view"} {
  read_liberty $cell_libs($corner)
  read_liberty $::env(HANDOFF_VIEW_LIB)
  read_verilog $::env(HANDOFF_WRAPPER)
  link_design $::env(HANDOFF_TOP)_wrapper
} else {
  error "unknown side $side"
}

# Port delays
# Every port delay counts from its clock edge at the port and is 0, and the
# uncertainty is left to the top, so each slack reads as the arc itself.
set delayed_ports [dict create]
rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
rename set_clock_uncertainty sdc_set_clock_uncertainty

proc port_delay {arguments} {
  global delayed_ports
  set words {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word eq "-reference_pin"} {
      incr index
    } else {
      lappend words $word
    }
  }
  set ports [lindex $words end]
  foreach port $ports {
    dict set delayed_ports [get_full_name $port] 1
  }
  return [lreplace $words end-1 end 0.0 $ports]
}

proc set_input_delay {args} {
  sdc_set_input_delay {*}[port_delay $args]
}

proc set_output_delay {args} {
  sdc_set_output_delay {*}[port_delay $args]
}

proc set_clock_uncertainty {args} {}

# Exceptions and internal pins
# A Liberty cell carries no exception, and the wrapper has no internal pins,
# so on the view side these commands are left out and listed.
set left_out {}
if {$side eq "view"} {
  foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path get_pins all_registers} {
    proc $command {args} "lappend ::left_out \[list $command {*}\$args\]; return {}"
  }
}

source $::env(HANDOFF_MODE_SDC)

# Arcs
set output [open $::env(HANDOFF_ARCS) w]
foreach clock [all_clocks] {
  set sources [lmap pin [get_property $clock sources] {get_full_name $pin}]
  puts $output [join [list clock [get_name $clock] [join $sources ,] [get_property $clock period]] \t]
}
foreach port [get_ports *] {
  puts $output [join [list port [get_full_name $port] [get_property $port direction]] \t]
}
foreach command $left_out {
  puts $output [join [list left_out [lindex $command 0]] \t]
}

proc ns {seconds} {
  return [format %.5f [sta::time_sta_ui $seconds]]
}

set kinds {input max setup input min hold output max max output min min}
set rows 0
foreach name [lsort -dictionary [dict keys $delayed_ports]] {
  set port [get_ports $name]
  set direction [get_property $port direction]
  foreach {kind_direction delay kind} $kinds {
    if {$kind_direction ne $direction} {
      continue
    }
    foreach transition {rise fall} {
      set point [expr {$direction eq "input" ? "-${transition}_from" : "-${transition}_to"}]
      foreach end [find_timing_paths $point $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        set clock [$end target_clk]
        set clock_name [expr {$clock eq "NULL" ? "-" : [get_name $clock]}]
        set period [expr {$clock eq "NULL" ? 0 : [get_property $clock period]}]
        set end_type [expr {[$end is_path_delay] ? "path_delay" : [string map {" " _} [$end check_role]]}]
        if {$direction eq "input"} {
          set other [get_full_name [$end pin]]
        } else {
          set other [get_full_name [[[$end path] start_path] pin]]
        }
        puts $output [join [list arc $name $kind $transition $clock_name $end_type [ns [$end slack]] $period $other] \t]
        incr rows
      }
    }
  }
}
close $output
puts "handoff_arcs: $side $corner, [dict size $delayed_ports] ports with delays, $rows arcs, [llength $left_out] commands left out"
