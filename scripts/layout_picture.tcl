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
if {[info exists ::env(LAYOUT_STYLE)] && $::env(LAYOUT_STYLE) eq "routed"} {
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
