# Slack, port and clock figures of one mode and corner from the hand-off views

source [file join [file dirname [info script]] handoff_views.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)

read_views [list $corner]
read_sdc $::env(HANDOFF_SDC)

set figures [open $::env(HANDOFF_FIGURES) w]
proc figure {args} {
  puts $::figures [join $args \t]
}
proc ns {seconds} {
  return [format %.5f [sta::time_sta_ui $seconds]]
}

# Worst slack
figure worst setup [format %.5f [worst_slack -max]]
figure worst hold [format %.5f [worst_slack -min]]

# Interfaces
set interfaces {
  rx      from {rx_*}
  tx      to   {tx_*}
  fw_in   from {fw_in*}
  fw_out  to   {fw_out*}
  apb_in  from {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}
  apb_out to   {apb_prdata[*] apb_pready apb_pslverr}
}
foreach {interface side patterns} $interfaces {
  foreach {delay check} {max setup min hold} {
    set ends [find_timing_paths -$side [get_ports $patterns] -path_delay $delay \
      -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      error "no constrained path at $interface ($check)"
    }
    set worst [lindex $ends 0]
    figure port $interface $check [ns [$worst slack]] [get_full_name [$worst pin]]
  }
}

# Clock uncertainty
# The timer has no query for a clock's uncertainty, so it is measured as the
# slack that the worst frequency-word input path gains once it is zero.
proc fw_in_slack {delay} {
  set ends [find_timing_paths -from [get_ports fw_in*] -path_delay $delay -group_path_count 1 -sort_by_slack]
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set with_uncertainty [list [fw_in_slack max] [fw_in_slack min]]
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
foreach delay {max min} check {setup hold} before $with_uncertainty {
  figure uncertainty clk $check [format %.5f [expr {[fw_in_slack $delay] - $before}]]
}

# Period of clk, for the frequency word's window between two blocks
figure period clk [format %.5f [get_property [get_clocks clk] period]]

# Insertion delay
# The derates are taken off here, so the latencies are those of the extracted
# tree alone. Sinks are the rising-edge clock pins of flops and SRAMs.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
# The arrivals below are read from the timer's last search, so search again.
worst_slack -max
proc latency {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [sta::time_sta_ui [$path arrival]]
}
proc latency_range {pins} {
  set values [lmap pin $pins {latency $pin}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [lmap value [list $low $high [expr {$high - $low}] $mean] {format %.5f $value}]
}
foreach clock {clk apb_clk} {
  set sinks [all_registers -rise_clock $clock -edge_triggered -clock_pins]
  if {[llength $sinks] == 0} {
    error "$clock reaches no register"
  }
  figure clock $clock all {*}[latency_range $sinks] [llength $sinks]
}

# Reference pins of the port delays
set sdc_file [open $::env(HANDOFF_SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
set references [dict create]
foreach {match clock pin} [regexp -all -inline -- {-clock (\S+) -reference_pin \[get_pins \{([^\}]+)\}\]} $sdc_text] {
  dict lappend references $clock $pin
}
foreach clock {clk apb_clk} {
  if {![dict exists $references $clock]} {
    error "the constraints give $clock no reference pin"
  }
  set pins [lsort -unique [dict get $references $clock]]
  if {[llength $pins] != 1} {
    error "the constraints give $clock [llength $pins] reference pins"
  }
  set pin [lindex $pins 0]
  figure reference $clock $pin [format %.5f [latency [get_pins $pin]]]
}

# Registers behind the frequency word
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name [$pin instance]] $pin
}
proc clock_pins_of {pins} {
  global register_clock_pins
  set found [dict create]
  foreach pin $pins {
    set cell [get_full_name [$pin instance]]
    if {[dict exists $register_clock_pins $cell]} {
      dict set found $cell [dict get $register_clock_pins $cell]
    }
  }
  if {[dict size $found] == 0} {
    error "no register found behind the frequency word"
  }
  return [dict values $found]
}
set launch [get_fanin -to [get_ports fw_out*] -startpoints_only -flat]
set capture [get_fanout -from [get_ports fw_in*] -endpoints_only -flat]
set launch_pins [clock_pins_of $launch]
set capture_pins [clock_pins_of $capture]
figure clock clk fw_out {*}[latency_range $launch_pins] [llength $launch_pins]
figure clock clk fw_in {*}[latency_range $capture_pins] [llength $capture_pins]

close $figures
puts "clock_report: $mode $corner written"
