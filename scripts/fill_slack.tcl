# Slack of the final layout's endpoints and port arcs, on the parasitics given

source [file join [file dirname [info script]] .. flow timing.tcl]

# Port arcs
# Each port gets its worst setup path at slow and hold path at fast, from an
# input or to an output.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set output [open [report_file fill_ports_$mode.txt] w]
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_sources} {
    continue
  }
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach {check corner} {max slow min fast} {
    set ends [find_timing_paths $side $port -path_delay $check -corner $corner]
    if {[llength $ends] > 0} {
      puts $output [format "%s %s %.4f" $name $check [get_property [lindex $ends 0] slack]]
    }
  }
}
close $output
