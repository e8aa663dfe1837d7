# Metal fill

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(LAYOUT_IN)

# Fill of an earlier run, as in a database after a metal-only ECO
set earlier [llength [[block] getFills]]
foreach fill [[block] getFills] {
  odb::dbFill_destroy $fill
}
puts "fill: $earlier earlier fill shapes removed"

# Fill keeps this much more from clock wires than from other metal on the
# same layer. A net named in keepout_nets gets the same spacing, for a net
# whose slack the fill would take, but none needs it now.
set clock_fill_margin 0.5
set keepout_nets {}

# Keep-out shapes
# density_fill ignores obstructions but keeps its spacing from special wires,
# so the keep-out is drawn as a special net that is removed after the fill.
# Macros get one over their whole outline on every layer that they obstruct,
# because the SRAMs' obstructions leave gaps that the fill would enter.
set keepout [odb::dbNet_create [block] fill_keepout]
$keepout setSpecial
set keepout_wire [odb::dbSWire_create $keepout ROUTED]
set margin [dbu $clock_fill_margin]
set guarded 0
set shape [odb::dbShape]
set wire_shapes [odb::dbWireShapeItr]
set listed [dict create]
foreach name $keepout_nets {
  dict set listed $name 1
}
foreach net [[block] getNets] {
  if {[$net getSigType] ne "CLOCK" && ![dict exists $listed [plain_name $net]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr guarded
  $wire_shapes begin $wire
  while {[$wire_shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [$via getBottomLayer] [$via getTopLayer]]
    } else {
      set layers [list [$shape getTechLayer]]
    }
    foreach layer $layers {
      odb::dbSBox_create $keepout_wire $layer \
        [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
        [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}] STRIPE
    }
  }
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
puts "fill: keep-out around $guarded clock and listed nets"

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
close $report
puts "fill: [llength [[block] getFills]] shapes"

save_stage 1
