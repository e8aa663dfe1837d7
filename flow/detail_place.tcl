# Detailed placement

source [file join [file dirname [info script]] stage.tcl]

open_stage

if {$place_repair_timing} {
  estimate_parasitics -placement
  repair_timing -setup
}

detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 1
