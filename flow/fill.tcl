# Metal fill, with a keep-out around the nets of paths near failing

source [file join [file dirname [info script]] stage.tcl]

read_libraries slow
read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1

# Setup timing at slow, one scene for each mode
# LAYOUT_SDC is taken out of the environment, so that the functional
# constraints hold the test inputs at 0 as sign-off reads them.
unset -nocomplain ::env(LAYOUT_SDC)
foreach {mode sdc} $timing_modes {
  read_sdc -mode $mode $sdc
}
set parasitics ""
set listing [open $::env(LAYOUT_PARASITICS)]
foreach line [split [string trim [read $listing]] \n] {
  lassign $line corner path
  if {$corner eq "slow"} {
    set parasitics $path
  }
}
close $listing
if {$parasitics eq ""} {
  error "$::env(LAYOUT_PARASITICS) lists no slow parasitics"
}
read_spef -name slow $parasitics
set libraries [lmap library [get_libs *] {get_name $library}]
foreach mode [dict keys $timing_modes] {
  define_scene $mode -mode $mode -liberty $libraries -spef slow
}

# Nets of the setup paths under the guard
set timed [dict create]
set worst [dict create]
foreach mode [dict keys $timing_modes] {
  set ends [find_timing_paths -path_delay max -scenes $mode -sort_by_slack]
  if {[llength $ends] == 0} {
    error "no setup path is timed in mode $mode"
  }
  dict set worst $mode [get_property [lindex $ends 0] slack]
  set ends [find_timing_paths -path_delay max -scenes $mode -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $fill_slack_guard]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        dict set timed [get_full_name $net] $mode 1
      }
    }
  }
  puts [format "fill: %s worst setup slack %.4f ns, %d endpoints under %.2f ns" \
    $mode [dict get $worst $mode] [llength $ends] $fill_slack_guard]
}

# Fill of an earlier run, as in a database after a metal-only ECO
set earlier [llength [[block] getFills]]
foreach fill [[block] getFills] {
  odb::dbFill_destroy $fill
}
puts "fill: $earlier earlier fill shapes removed"

# Keep-out shapes
# density_fill ignores obstructions but keeps its spacing from special wires,
# so the keep-out is drawn as a special net that is removed after the fill.
# Clock wires get it on their own layer, timed nets on the routing layers next
# to theirs as well, because most of the load that fill adds to a long net
# comes from the layers above and below it. Macros get one over their whole
# outline on every layer that they obstruct, because the SRAMs' obstructions
# leave gaps that the fill would enter.
set keepout [odb::dbNet_create [block] fill_keepout]
$keepout setSpecial
set keepout_wire [odb::dbSWire_create $keepout ROUTED]
set margin [dbu $clock_fill_margin]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set unmatched $timed
set clock_nets 0
set guarded [dict create]
set net_list [open [report_file fill_timed_nets.txt] w]
set shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
foreach net [[block] getNets] {
  set name [plain_name $net]
  dict unset unmatched $name
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    set reach 0
    incr clock_nets
  } elseif {[dict exists $timed $name]} {
    set reach 1
    set modes [dict keys [dict get $timed $name]]
    foreach mode [concat $modes all] {
      dict incr guarded $mode
    }
    puts $net_list "$name $modes"
  } else {
    continue
  }
  $wire_shapes begin $wire
  while {[$wire_shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set levels [list [[$via getBottomLayer] getRoutingLevel] [[$via getTopLayer] getRoutingLevel]]
    } else {
      set levels [list [[$shape getTechLayer] getRoutingLevel]]
    }
    set layers {}
    foreach level $levels {
      for {set next [expr {$level - $reach}]} {$next <= $level + $reach} {incr next} {
        if {$next >= 1 && $next <= $top_level} {
          lappend layers $next
        }
      }
    }
    foreach level [lsort -unique -integer $layers] {
      odb::dbSBox_create $keepout_wire [$tech findRoutingLayer $level] \
        [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] STRIPE
    }
  }
}
close $net_list
if {[dict size $unmatched] > 0} {
  error "timed nets missing from the layout: [lrange [dict keys $unmatched] 0 9]"
}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [lsearch -exact $layers $layer] < 0} {
      lappend layers $layer
      odb::dbSBox_create $keepout_wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
  }
}
set summary {}
foreach mode [concat [dict keys $timing_modes] all] {
  if {![dict exists $guarded $mode]} {
    dict set guarded $mode 0
  }
  lappend summary "$mode [dict get $guarded $mode]"
}
puts "fill: keep-out around $clock_nets clock nets and the signal nets of setup paths under\
  $fill_slack_guard ns ([join $summary {, }])"

density_fill -rules [file join [file dirname [info script]] fill_rules.json]

odb::dbNet_destroy $keepout

# Fill figures by layer
set area [dict create]
set count [dict create]
foreach fill [[block] getFills] {
  set layer [[$fill getTechLayer] getName]
  if {$layer in $fill_excluded_layers} {
    error "the fill rules fill $layer, which is left to the chip"
  }
  set box [$fill getRect]
  dict incr count $layer
  dict incr area $layer [expr {[$box dx] * [$box dy]}]
}
set report [open [report_file fill.txt] w]
dict for {layer number} $count {
  set square_mm [expr {[microns [microns [dict get $area $layer]]] / 1e6}]
  puts $report [format "%-10s %7d shapes %8.4f mm2" $layer $number $square_mm]
}
foreach mode [dict keys $timing_modes] {
  puts $report [format "timed nets %-5s %5d under %.2f ns, worst setup %.4f ns" \
    $mode [dict get $guarded $mode] $fill_slack_guard [dict get $worst $mode]]
}
puts $report [format "timed nets %-5s %5d" all [dict get $guarded all]]
close $report
puts "fill: [llength [[block] getFills]] shapes"

save_stage 1
