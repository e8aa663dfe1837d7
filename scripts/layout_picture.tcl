# Picture of the placed layout

source [file join [file dirname [info script]] .. flow settings.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  foreach folder [list $kit_dir $sram_dir] {
    set path [file join $folder lef $master.lef]
    if {[file exists $path]} {
      read_lef $path
      break
    }
  }
}
read_def $::env(LAYOUT_DEF)

# The placed picture shows macros and the cell density in bins, which keeps
# it small; the routed one shows the cells and the wiring of every layer.
set style [expr {[info exists ::env(LAYOUT_STYLE)] ? $::env(LAYOUT_STYLE) : "placed"}]
if {$style eq "units"} {
  source [file join [file dirname [info script]] .. flow stage.tcl]
  # This viewer's database has no register flag, so the timing library's
  # clock-to-output arcs set it for cell_owners.
  read_libraries
  foreach cell [get_lib_cells *] {
    foreach arcs [$cell timing_arc_sets] {
      if {[$arcs role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set master [[ord::get_db] findMaster [$cell name]]
        if {$master ne "NULL"} {
          $master setSequential 1
        }
        break
      }
    }
  }

  # Units by the registers that they own
  set units {
    lanes     {{*g_lane\[*\].u_lane.*}}
    spine     {u_rx_path.* u_nco.*}
    broadcast {u_canceller.*}
    reference {u_ref_delay.*}
    loop      {u_freq_loop.*}
    capture   {u_capture.*}
    host      {u_apb_bridge.* u_regs.* u_*_reset_sync.*}
  }
  set patterns {}
  set pattern_unit {}
  foreach {unit unit_patterns} $units {
    foreach pattern $unit_patterns {
      lappend patterns $pattern
      lappend pattern_unit $unit
    }
  }

  # This viewer draws no highlight without a display, so the shapes go to a
  # list that KLayout draws (scripts/units_picture.py).
  set shapes [open $::env(LAYOUT_SHAPES) w]
  proc shape {kind name box} {
    puts $::shapes [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f" $kind $name \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
  shape die [[block] getName] [[block] getDieArea]
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      shape macro [plain_name $inst] [$inst getBBox]
    }
  }
  set counts [dict create]
  dict for {inst index} [cell_owners $patterns] {
    if {$index >= 0 && ![[$inst getMaster] isBlock]} {
      set unit [lindex $pattern_unit $index]
      shape $unit [plain_name $inst] [$inst getBBox]
      dict incr counts $unit
    }
  }
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
      shape pin [$bterm getName] [$bterm getBBox]
    }
  }
  close $shapes
  puts "units: $counts"
} elseif {$style eq "routed"} {
  save_image -width $routed_picture_width \
    -display_option {Layers/TopMetal1 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Layers/Via4 false} \
    -display_option {Layers/TopVia1 false} \
    $::env(LAYOUT_PICTURE)
} else {
  gui::set_heatmap Placement GridX $report_bin
  gui::set_heatmap Placement GridY $report_bin
  gui::set_heatmap Placement rebuild
  save_image -width $picture_width \
    -display_option {Nets/* false} \
    -display_option {Layers/* false} \
    -display_option {Instances/StdCells/* false} \
    -display_option {{Heat Maps/Placement Density} true} \
    $::env(LAYOUT_PICTURE)
}
