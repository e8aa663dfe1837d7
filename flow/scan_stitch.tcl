# Scan chains stitched by location after global placement

source [file join [file dirname [info script]] stage.tcl]

open_stage

# Clock of every scan flop
# The clock pin is traced back through clock gates and buffers to its port.
set clock_of_net [dict create]
proc clock_source {net} {
  global clock_of_net clock_gate_cells
  set start $net
  set inversions 0
  while {1} {
    if {[dict exists $clock_of_net $net]} {
      lassign [dict get $clock_of_net $net] port parity
      set result [list $port [expr {($parity + $inversions) % 2}]]
      break
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set result [list [[lindex $bterms 0] getName] [expr {$inversions % 2}]]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      set result {"" 0}
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $clock_gate_cells} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      set result {"" 0}
      break
    }
    if {[string match *inv* $master]} {
      incr inversions
    }
    set net [[lindex $inputs 0] getNet]
  }
  dict set clock_of_net $start $result
  return $result
}

set flops [dict create]
foreach name $scan_clocks {
  dict set flops $name {}
}
foreach inst [[block] getInsts] {
  set scan_input [$inst findITerm SCD]
  if {$scan_input eq "NULL"} {
    continue
  }
  lassign [clock_source [[$inst findITerm CLK] getNet]] port inverted
  if {$port ni $scan_clocks || $inverted} {
    error "[$inst getName] is clocked by '$port' (inverted $inverted)"
  }
  lassign [$inst getLocation] x y
  dict lappend flops $port [list $inst $x $y]
}

# Chain order
# The core clock's flops are cut into bands of equal count from south to
# north, one band a chain. Each band is walked from west to east in columns,
# up one column and down the next.
set core [[block] getCoreArea]
set column [dbu $scan_column_width]
proc walk {members} {
  global column core
  set keyed {}
  foreach member $members {
    lassign $member inst x y
    set index [expr {($x - [$core xMin]) / $column}]
    set height [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $index $height $inst]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $sorted {lindex $entry 2}]
}

set core_flops [lsort -integer -index 2 [dict get $flops [lindex $scan_clocks 0]]]
set core_chains [expr {$scan_chains - 1}]
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [walk [lrange $core_flops $first $last]]
}
lappend chains [walk [dict get $flops [lindex $scan_clocks 1]]]

# A chain must not end on the first stage of a synchroniser, because
# scan_out would then be timed from a flop that samples another clock.
proc first_stage {inst} {
  global scan_sync_first_stage
  return [string match $scan_sync_first_stage [plain_name $inst]]
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set end [expr {[llength $order] - 1}]
  set last $end
  while {$last > 0 && [first_stage [lindex $order $last]]} {
    incr last -1
  }
  if {$last != $end} {
    set moved [lindex $order $last]
    set order [linsert [lreplace $order $last $last] end $moved]
    lset chains $chain $order
  }
}

# Stitching
proc output_net {inst} {
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]__scan_q"]
    $output connect $net
  }
  return $net
}

proc drop_dead_drivers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    } else {
      lappend drivers [$iterm getInst]
    }
  }
  if {$loads > 0} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      drop_dead_drivers $input
    }
  }
}

set listing [open [report_file scan_chains.txt] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst [lindex $chains $chain] {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    puts $listing "$chain [$inst getName]"
  }
  set port [[block] findBTerm "scan_out\[$chain\]"]
  set old [$port getNet]
  $port disconnect
  $port connect $previous
  if {$old ne "NULL"} {
    drop_dead_drivers $old
  }
  set order [lindex $chains $chain]
  puts [format "chain %2d: %5d flops, %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $listing

# Port buffers and the scan_en tree
# repair_design builds the buffer tree of scan_en, and holds every other net
# to the fanout, slew and load limits.
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design

set scan_enable [[[block] findBTerm scan_en] getNet]
puts "scan_en drives [llength [$scan_enable getITerms]] pins after repair"

save_stage
