# Constraints of one mode with the port references resolved, for any timer

source [file join [file dirname [info script]] handoff_views.tcl]

set top $::env(HANDOFF_TOP)
set mode $::env(HANDOFF_MODE)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set corners {slow typ fast}

read_views $corners

# Project constraints as the timer reads them
# The views are functional, so the layout's own switch stays off.
unset -nocomplain ::env(LAYOUT_SDC)
set ::clock_tree_built 1
source $mode_sdc

# Reference pins
# The port delays count from the register whose clock arrival lies nearest
# the mean of its clock at every corner at once, so one file serves all three.
set references [dict create]
proc reference_words {clock} {
  global references corners
  if {![dict exists $references $clock]} {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
      error "$clock has no propagated arrival to count the port delays from"
    }
    set pin [get_full_name [lindex $words $at+1]]
    set latencies {}
    foreach corner $corners {
      lappend latencies [format "%.3f ns %s" [mean_clock_arrival $clock $corner] $corner]
    }
    dict set references $clock [list $pin [join $latencies ", "]]
  }
  return [list -clock $clock -reference_pin [query_text get_pins [list [lindex [dict get $references $clock] 0]]]]
}

# Recording the constraints
# A second interpreter runs the file again with every timing command recorded
# as written, after its variables and loops are expanded. Object queries come
# back as their own text, so the written file queries the same objects.
set query_texts [dict create]
set records {}

proc word_text {word} {
  global query_texts
  if {[dict exists $query_texts $word] || [regexp {^[-+\w.:]+$} $word]} {
    return $word
  }
  return "{$word}"
}

proc query_text {command arguments} {
  global query_texts
  set words [list $command]
  foreach argument $arguments {
    if {[string index $argument 0] eq "-"} {
      lappend words $argument
    } else {
      lappend words "{[join $argument { }]}"
    }
  }
  set text "\[[join $words { }]\]"
  dict set query_texts $text 1
  return $text
}

proc record_command {file line command args} {
  global records
  set words [list $command]
  foreach argument $args {
    lappend words [word_text $argument]
  }
  lappend records [list [file normalize $file] $line [join $words { }]]
  return ""
}

proc skip_file {file} {
  global skipped
  lappend skipped $file
}

set skipped {}
set recorder [interp create]
$recorder eval {set ::clock_tree_built 1}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells
               all_inputs all_outputs all_clocks all_registers current_design} {
  $recorder alias $query query_text_alias $query
}
proc query_text_alias {command args} {
  return [query_text $command $args]
}
$recorder alias at_mean_arrival reference_words
$recorder alias record_command record_command
$recorder alias skip_file skip_file
$recorder eval {
  rename unknown {}
  proc unknown {args} {
    set frame [info frame -1]
    if {![dict exists $frame file]} {
      error "no source line for [lindex $args 0]"
    }
    record_command [dict get $frame file] [dict get $frame line] {*}$args
  }

  # Only the project's own files are followed, and the sign-off helper that
  # the constraints source for at_mean_arrival is left out.
  rename source real_source
  proc source {path} {
    if {[string match [pwd]/* [file normalize $path]]} {
      uplevel #0 [list real_source $path]
    } else {
      skip_file $path
    }
  }
}
# The mode's file is joined in the build folder, which may be a link out of
# the project, so it is read directly.
$recorder eval [list real_source $mode_sdc]
interp delete $recorder

if {[llength $records] == 0} {
  error "no timing command recorded from $mode_sdc"
}

# Written file
# The source's comments are carried over above the commands that follow
# them, and its code lines are replaced by what they recorded.
set output [open $::env(HANDOFF_OUT) w]
puts $output "# Mode $mode of $top for any timer, with the port references of the routed layout"
puts $output "# Written by scripts/handoff_sdc.tcl from $mode_sdc."
puts $output ""
puts $output "# Port delays count from the clock arrival at these registers, near the mean"
puts $output "# insertion delay of their clock:"
dict for {clock reference} $references {
  lassign $reference pin latencies
  puts $output "#   $clock at $pin ($latencies)"
}
puts $output ""
puts $output "# The derates below are on-chip variation, so the analysis is too."
puts $output "set_operating_conditions -analysis_type on_chip_variation"

set source_lines [dict create]
set cursor [dict create]
set last_blank 0
foreach record $records {
  lassign $record file line text
  if {![dict exists $source_lines $file]} {
    set channel [open $file]
    dict set source_lines $file [split [read $channel] \n]
    close $channel
    dict set cursor $file 1
  }
  set first [dict get $cursor $file]
  if {$line >= $first} {
    for {set number $first} {$number < $line} {incr number} {
      set source_line [string trim [lindex [dict get $source_lines $file] $number-1]]
      if {$source_line eq ""} {
        if {!$last_blank} {
          puts $output ""
        }
        set last_blank 1
      } elseif {[string index $source_line 0] eq "#" && $number > 1} {
        puts $output $source_line
        set last_blank 0
      }
    }
    dict set cursor $file [expr {$line + 1}]
  }
  puts $output $text
  set last_blank 0
}
close $output

puts "handoff_sdc: $mode, [llength $records] commands, references [dict keys $references], left out: $skipped"
