# ECO 1 on the routed release layout: the patch's cells join the database

source [file join [file dirname [info script]] stage.tcl]

open_stage {slow fast} 1
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
read_parasitics $::env(LAYOUT_PARASITICS)

source $::env(ECO_PATCH)

set eco_prefix eco1_
set spare_fanout $place_max_fanout

proc db_name {name} {
  return [string map {[ \\[ ] \\]} [string trimleft $name \\]]
}

proc find_inst {name} {
  return [[block] findInst [db_name $name]]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no master $name"
  }
  return $master
}

proc new_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [new_net [$inst getName]_$pin]
    $iterm connect $net
  }
  return $net
}

set tie_count 0

# Net of a patch reference
proc reference_net {reference} {
  global tie_count eco_prefix
  set kind [lindex [dict keys $reference] 0]
  set value [dict get $reference $kind]
  switch $kind {
    new {
      return [new_net $value]
    }
    old - register {
      if {$kind eq "register"} {
        set value [list $value]
      }
      foreach source $value {
        lassign $source name pin
        set inst [find_inst $name]
        if {$inst ne "NULL"} {
          return [output_net $inst $pin]
        }
      }
      error "no cell of [join $value {, }] in the layout"
    }
    port {
      set bterm [[block] findBTerm [db_name $value]]
      if {$bterm eq "NULL"} {
        error "no port $value"
      }
      return [$bterm getNet]
    }
    const {
      set cell [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
      set pin [expr {$value ? "L_HI" : "L_LO"}]
      set inst [odb::dbInst_create [block] [find_master $cell] ${eco_prefix}tie_[incr tie_count]]
      return [output_net $inst $pin]
    }
  }
}

# Cells and connections before
proc cell_state {} {
  set state [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[string match *fill* [$master getName]]} {
      continue
    }
    dict set state [$inst getName] [list [$master getName] [$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set state [$net getName] [lsort $pins]
  }
  return $state
}

set cells_before [cell_state]
set nets_before [net_state]
set report [open [report_file eco1.txt] w]
puts $report [format "before: setup %.3f ns at slow, hold %.3f ns at fast" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

remove_fillers
global_route -start_incremental

# New registers
# They are scan flops from the start, and take their clock, reset and scan
# enable once they are placed.
set new_cells {}
set new_registers {}
foreach register [dict get $patch new_registers] {
  set twin [dict get $scan_twins [dict get $register cell]]
  set inst [odb::dbInst_create [block] [find_master $twin] [db_name [dict get $register name]]]
  dict for {pin net} [dict get $register outputs] {
    [$inst findITerm $pin] connect [new_net [db_name $net]]
  }
  lappend new_cells $inst
  lappend new_registers $inst
}

# Gates of the cones
set gates {}
foreach gate [dict get $patch gates] {
  set inst [odb::dbInst_create [block] [find_master [dict get $gate cell]] [dict get $gate name]]
  lassign [dict get $gate output] pin net
  [$inst findITerm $pin] connect [new_net $net]
  lappend new_cells $inst
  lappend gates [list $inst [dict get $gate inputs]]
}
foreach entry $gates {
  lassign $entry inst inputs
  dict for {pin reference} $inputs {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}
foreach register [dict get $patch new_registers] {
  set inst [find_inst [dict get $register name]]
  dict for {pin reference} [dict get $register inputs] {
    [$inst findITerm $pin] connect [reference_net $reference]
  }
}

# Changed registers take their new data cones.
set old_nets {}
foreach change [dict get $patch changed_pins] {
  set inst [find_inst [dict get $change register]]
  if {$inst eq "NULL"} {
    error "no register [dict get $change register] in the layout"
  }
  set iterm [$inst findITerm [dict get $change pin]]
  lappend old_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [reference_net [dict get $change net]]
}

# Sweep
# Gates of the old cones that drive nothing now are removed, with the
# antenna diodes on their nets.
proc is_load {iterm} {
  global antenna_cell
  return [expr {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $antenna_cell}]
}

set swept {}
set queue $old_nets
while {[llength $queue] > 0} {
  set net [[block] findNet [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver NULL
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[is_load $iterm]} {
      set loaded 1
    }
  }
  if {$loaded || $driver eq "NULL" || [[$driver getMaster] isSequential] || [[$driver getMaster] isBlock]} {
    continue
  }
  set outputs_free 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
      foreach other [[$iterm getNet] getITerms] {
        if {[is_load $other]} {
          set outputs_free 0
        }
      }
    }
  }
  if {!$outputs_free} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend inputs [[$iterm getNet] getName]
    }
  }
  lappend swept [$driver getName]
  odb::dbInst_destroy $driver
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
  lappend queue {*}$inputs
}
puts "eco1: [llength $new_cells] cells added, [llength $swept] swept"

# Placement of the new cells
# Each new cell starts at the centre of the pins that it connects to, and
# detailed placement then legalises the new cells alone.
proc pin_centre {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $inst || ![dict exists $placed $neighbour]} {
        continue
      }
      lassign [dict get $placed $neighbour] nx ny
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set placed [dict create]
foreach inst [[block] getInsts] {
  if {[$inst isPlaced]} {
    lassign [$inst getLocation] x y
    dict set placed $inst [list $x $y]
  }
}
set unplaced $new_cells
for {set round 0} {$round < 20 && [llength $unplaced] > 0} {incr round} {
  set left {}
  foreach inst $unplaced {
    set centre [pin_centre $inst $placed]
    if {$centre eq {}} {
      lappend left $inst
      continue
    }
    dict set placed $inst $centre
  }
  foreach inst $unplaced {
    if {[dict exists $placed $inst]} {
      $inst setLocation {*}[dict get $placed $inst]
      $inst setPlacementStatus PLACED
    }
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] new cells connect to nothing placed"
}

# Every cell of the release is locked while the placement is legalised.
set start_cells [dict create]
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    dict set start_cells $inst 1
  }
}

# They stay locked to the end of the stage, since repair legalises around a
# resized cell and moves neighbours that are only marked do-not-touch.
foreach inst [dict keys $start_cells] {
  $inst setPlacementStatus LOCKED
}
detailed_placement

# Clock, reset, scan enable and scan chain of the new registers
# Each new flop joins the nearest net that feeds the same pin of an existing
# scan flop in its clock domain and still has room under the fanout limit.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[is_load $iterm]} {
      incr count
    }
  }
  return $count
}

# The new registers are in the register bank and the receive path, both on
# the ungated core clock.
set scan_flops {}
foreach inst [[block] getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [lsearch -exact $new_registers $inst] < 0
      && [string match {u_r[ex]*} [$inst getName]]} {
    lappend scan_flops $inst
  }
}

# Scan chains of the release
# Each chain is traced from its scan_in port through the scan inputs, and
# through the buffers and inverter pairs that hold repair and synthesis put on
# them. A scan input behind an odd number of inverters is no link of a chain.
proc scan_loads {net {inverted 0}} {
  set flops {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      if {!$inverted} {
        lappend flops $inst
      }
    } elseif {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set next_inverted [expr {[string match sg13g2_inv_* $master] ? !$inverted : $inverted}]
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend flops {*}[scan_loads [$other getNet] $next_inverted]
        }
      }
    }
  }
  return $flops
}

# Whether a net reaches the named output port through buffers
proc reaches_port {net port} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [reaches_port [$other getNet] $port]} {
          return 1
        }
      }
    }
  }
  return 0
}

set flop_chain [dict create]
set chain_added [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {$chain == $scan_apb_chain} {
    continue
  }
  dict set chain_added $chain 0
  set net [[[block] findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while {1} {
    set next [scan_loads $net]
    if {[llength $next] != 1} {
      break
    }
    set flop [lindex $next 0]
    dict set flop_chain $flop $chain
    set net [[$flop findITerm Q] getNet]
    incr length
  }
  # A trace that ends short of the chain's scan_out port has missed a link.
  if {![reaches_port $net "scan_out\[$chain\]"]} {
    error "scan chain $chain: the trace ends after $length flops on [$net getName], short of scan_out\[$chain\]"
  }
  puts $report "scan: chain $chain of the release traced through $length flops to scan_out\[$chain\]"
}

# The new flops are spread so that the core chains stay within one flop of
# each other: each takes the nearest flop of a chain that has room.
set core_chains [dict size $chain_added]
set chain_quota [expr {[llength $new_registers] / $core_chains}]
set chain_extra [expr {[llength $new_registers] % $core_chains}]

proc chain_successor {inst} {
  global flop_chain chain_added chain_quota chain_extra
  set best {}
  dict for {flop chain} $flop_chain {
    set added [dict get $chain_added $chain]
    if {$added < $chain_quota || ($added == $chain_quota && $chain_extra > 0)} {
      set gap [distance $inst $flop]
      if {$best eq {} || $gap < [lindex $best 0]} {
        set best [list $gap $flop $chain]
      }
    }
  }
  if {$best eq {}} {
    error "no chain has room for [$inst getName]"
  }
  lassign $best gap flop chain
  if {[dict get $chain_added $chain] == $chain_quota} {
    incr chain_extra -1
  }
  dict incr chain_added $chain
  return $flop
}

foreach inst $new_registers {
  set nearby {}
  foreach flop $scan_flops {
    lappend nearby [list [distance $inst $flop] $flop]
  }
  set nearby [lsort -integer -index 0 $nearby]
  foreach pin {CLK RESET_B SCE} {
    foreach entry $nearby {
      set net [[[lindex $entry 1] findITerm $pin] getNet]
      if {[load_count $net] < $spare_fanout} {
        [$inst findITerm $pin] connect $net
        break
      }
    }
    if {[[$inst findITerm $pin] getNet] eq "NULL"} {
      error "no net with room for [$inst getName]/$pin"
    }
  }
  set successor [chain_successor $inst]
  set chain_input [$successor findITerm SCD]
  set previous [$chain_input getNet]
  $chain_input disconnect
  [$inst findITerm SCD] connect $previous
  $chain_input connect [output_net $inst Q]
  puts $report "scan: [$inst getName] ahead of [$successor getName]"
}

# Repair
# Only the new cells and the buffers of repair may change, so every cell of
# the release is held as it is, and stays marked so in the database for the
# repair on extracted parasitics that follows. The new cells lie up to 200 um
# from their pins where the register bank has no free rows, and their nets
# start on the placement's estimates.
foreach inst [dict keys $start_cells] {
  $inst setDoNotTouch 1
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
check_placement -verbose
puts $report [format "after repair: setup %.3f ns at slow, hold %.3f ns at fast, on estimates for the new nets" \
  [sta::worst_slack -max -corner slow] [sta::worst_slack -min -corner fast]]

# Routing of every net whose pins changed
set nets_after [net_state]
set touched 0
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set wire [[[block] findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
global_route -end_incremental -congestion_report_file [report_file eco1_congestion.rpt]
puts "eco1: $touched nets to route"

filler_placement $fill_cells
global_connect
detailed_route -output_drc [report_file eco1_drc.rpt] -droute_end_iter $route_iterations

for {set round 1} {$round <= $eco_antenna_rounds} {incr round} {
  if {[check_antennas -report_file [report_file eco1_antennas.rpt]] == 0} {
    break
  }
  repair_antennas $antenna_cell -ratio_margin $antenna_margin
  detailed_placement
  detailed_route -output_drc [report_file eco1_drc.rpt] -droute_end_iter $route_iterations
}

foreach inst [dict keys $start_cells] {
  $inst setPlacementStatus PLACED
}
puts $report "cells added [llength $new_cells], swept [llength $swept], nets rerouted $touched"
foreach name $swept {
  puts $report "swept $name"
}
close $report
save_stage 1
