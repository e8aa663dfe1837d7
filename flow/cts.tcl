# Clock trees, then setup and hold repair at both corners

source [file join [file dirname [info script]] stage.tcl]

open_stage {slow fast}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Trees
clock_tree_synthesis -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter -max_skew $cts_max_skew

# Spare flops
# The spare stage leaves them free, because the tree builder stops on a
# dont_touch flop (ODB-0370). From here on repair keeps off them.
set spare_flops [lmap inst [[block] getInsts] {
  if {![string match ${spare_prefix}_* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
  $inst getName
}]
if {[llength $spare_flops] > 0} {
  set_dont_touch [get_cells $spare_flops]
}
puts "spare flops held: [llength $spare_flops]"

# SRAM clocks
# An SRAM gives its read data 6.4 to 6.8 ns after the clock at the slow corner,
# while the paths into it had 1.4 ns to spare on route-04. We move each SRAM's
# clock pin sram_clock_lift buffer levels up the tree, so that it is clocked
# ahead of the registers that take its data. This gains the read paths setup
# time, and the paths into the SRAM hold time at the fast corner.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return [expr {$loads + [llength [$net getBTerms]]}]
}

set srams [lmap inst [[block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set inst
}]
foreach inst $srams {
  set pin [$inst findITerm $sram_clock_pin]
  for {set level 0} {$level < $sram_clock_lift} {incr level} {
    set net [$pin getNet]
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set buffer [$driver getInst]
    set inputs [lmap iterm [$buffer getITerms] {
      if {![$iterm isInputSignal]} continue
      set iterm
    }]
    set parent [[lindex $inputs 0] getNet]
    set alone [expr {[net_loads $net] == 1}]
    if {[llength $inputs] != 1 || [net_loads $parent] + 1 - $alone > $place_max_fanout} {
      break
    }
    $pin disconnect
    $pin connect $parent
    if {$alone} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }
  puts "sram clock: [$inst getName] on [[$pin getNet] getName], $level levels up"
}

# Root buffers at the clock pins
# The tree builder put each root buffer about 80 um inside the die. A timer
# gives that wire no delay behind a driving cell and 1.6 ps behind a ramp, so
# the hand-off views, which see a ramp, had a later clock than flat timing.
# Each root buffer goes to the row next to its pin; detailed placement below
# legalizes it.
set core [[block] getCoreArea]
foreach clock $clock_ports {
  set bterm [[block] findBTerm $clock]
  set roots [lmap iterm [[$bterm getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    $iterm getInst
  }]
  # The tree builder can leave a small tree without a root buffer, with the
  # pin driving the first level, so one buffer goes in ahead of that level.
  if {[llength $roots] > 1} {
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell [[[lindex $roots 0] getMaster] getName] \
      -buffer_name clkbuf_root_$clock -net_name clknet_root_$clock
    puts "clock root: buffer inserted ahead of [llength $roots] cells of $clock"
    set roots [lmap iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      $iterm getInst
    }]
  }
  if {[llength $roots] != 1} {
    error "clock $clock drives [llength $roots] cells, not one root buffer"
  }
  set root [lindex $roots 0]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  set master [$root getMaster]
  set x [expr {max([$core xMin], min($pin_x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($pin_y, [$core yMax] - [$master getHeight]))}]
  $root setLocation $x $y
  puts "clock root: [$root getName] of $clock at [microns $x] [microns $y]"
}

# Port budgets count from the mean clock arrival once the tree is built, so
# the constraints are read again before the repair.
set ::clock_tree_built 1
read_constraints

# Repair
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

set timing [report_file cts_timing.txt]
report_clock_skew > $timing
foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -format end -group_path_count 5 >> $timing
  report_checks -path_delay min -corner $corner -format end -group_path_count 5 >> $timing
}
write_summary cts_summary.txt

save_stage
