# Reading and writing one stage of the layout

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $::env(LAYOUT_THREADS)

proc sram_file {master kind {corner ""}} {
  global kit_dir sram_dir
  set name $master
  if {$corner ne ""} {
    append name _$corner
  }
  foreach folder [list $kit_dir $sram_dir] {
    set path [file join $folder $kind $name.$kind]
    if {[file exists $path]} {
      return $path
    }
  }
  error "no $kind view of $master"
}

proc read_libraries {{corners slow}} {
  global cell_libs sram_masters sram_corner
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    read_liberty {*}$scope $cell_libs($corner)
    foreach master $sram_masters {
      read_liberty {*}$scope [sram_file $master lib $sram_corner($corner)]
    }
  }
}

proc read_lefs {} {
  global tech_lef cell_lef sram_masters
  read_lef $tech_lef
  read_lef $cell_lef
  foreach master $sram_masters {
    read_lef [sram_file $master lef]
  }
}

proc read_kit {} {
  read_lefs
  read_libraries
}

proc read_constraints {} {
  global kit_dir dont_use derate_early derate_late place_max_fanout
  read_sdc $::env(LAYOUT_SDC)
  set_timing_derate -early $derate_early
  set_timing_derate -late $derate_late
  set_max_fanout $place_max_fanout [current_design]
  source $kit_dir/setRC.tcl
  set_dont_use $dont_use
}

# The constraints propagate the clocks once a tree is built.
proc open_stage {{corners slow} {tree 0}} {
  read_libraries $corners
  read_db $::env(LAYOUT_IN)
  set ::clock_tree_built $tree
  read_constraints
}

# Extracted parasitics of every corner, as the extraction step lists them
proc read_parasitics {listing} {
  set input [open $listing]
  set corners {}
  foreach line [split [string trim [read $input]] \n] {
    lassign $line corner path
    read_spef -corner $corner $path
    lappend corners $corner
  }
  close $input
  if {[llength $corners] == 0} {
    error "$listing lists no parasitics"
  }
  return $corners
}

proc save_stage {{def 0}} {
  set path $::env(LAYOUT_OUT)
  file mkdir [file dirname $path]
  write_db $path
  if {$def} {
    write_def [file rootname $path].def
  }
}

proc report_file {name} {
  set folder $::env(LAYOUT_REPORTS)
  file mkdir $folder
  return [file join $folder $name]
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[block] getDbUnitsPerMicron]}]
}

# Instance name as written in the RTL, without the escapes of the database
proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc dbu {microns} {
  return [expr {round($microns * [[block] getDbUnitsPerMicron])}]
}

# Owner of every cell by the first pattern that its register matches
# The netlist is flat and only registers and macros keep their names, so each
# gate goes with the nearest register or macro that it feeds.
proc cell_owners {patterns} {
  set owner [dict create]
  set queue {}
  foreach inst [[block] getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    set index -1
    set position 0
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} {
        set index $position
        break
      }
      incr position
    }
    dict set owner $inst $index
    lappend queue $inst
  }
  for {set next 0} {$next < [llength $queue]} {incr next} {
    set inst [lindex $queue $next]
    set index [dict get $owner $inst]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach source [$net getITerms] {
        if {![$source isOutputSignal]} {
          continue
        }
        set driver [$source getInst]
        if {![dict exists $owner $driver]} {
          dict set owner $driver $index
          lappend queue $driver
        }
      }
    }
  }
  return $owner
}

# Cells and area, macros included in the area, fill left out
proc cell_figures {} {
  set cells 0
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]]} {
      continue
    }
    if {![$master isBlock]} {
      incr cells
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [list $cells $area]
}

# Figures of a stage for the run records
proc write_summary {name {overflow ""}} {
  lassign [cell_figures] cells area
  set summary [open [report_file $name] w]
  puts $summary [format "cells %d" $cells]
  puts $summary [format "area_um2 %.0f" $area]
  puts $summary [format "wns_ns %.3f" [expr {min(0, [sta::worst_slack -max])}]]
  puts $summary [format "tns_ns %.2f" [sta::total_negative_slack -max]]
  puts $summary [format "hold_ns %.3f" [sta::worst_slack -min]]
  if {$overflow ne ""} {
    puts $summary [format "overflow %d" $overflow]
  }
  close $summary
}

# Overflow of the global routes, from the router's congestion report
proc route_overflow {path} {
  set overflow 0
  set report [open $path]
  foreach line [split [read $report] \n] {
    if {[regexp {congestion:(\d+)} $line -> value]} {
      incr overflow $value
    }
  }
  close $report
  return $overflow
}
