# Metal fill

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(LAYOUT_IN)

density_fill -rules $kit_dir/fill.json

# TopMetal2 is left to the chip, so its fill is taken out again.
set removed 0
foreach fill [[block] getFills] {
  if {[[$fill getTechLayer] getName] in $fill_excluded_layers} {
    odb::dbFill_destroy $fill
    incr removed
  }
}
puts "fill: [llength [[block] getFills]] shapes, $removed removed"

save_stage 1
