# Scan flops in place of every flop

source [file join [file dirname [info script]] stage.tcl]

read_db $::env(LAYOUT_IN)

set twin [dict create {*}$scan_twins]
set scan_enable [[block] findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# The flop's own pins keep their nets, the scan enable joins scan_en, and
# the scan input stays open until the chains are stitched.
set swapped 0
set left {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $twin $name]} {
    if {[$master isSequential] && ![$master isBlock] && [$master findMTerm SCD] eq "NULL"
        && $name ni $clock_gate_cells} {
      lappend left "[$inst getName] ($name)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $twin $name]]
  set inst_name [$inst getName]
  set scan_inst [odb::dbInst_create [block] $scan_master "${inst_name}__scan"]
  $scan_inst setLocation {*}[$inst getLocation]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_inst findITerm $pin] connect $net
  }
  odb::dbInst_destroy $inst
  $scan_inst rename $inst_name
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan swap: $swapped flops"
foreach flop $left {
  puts "scan swap: no scan twin for $flop"
}
if {[llength $left] > 0} {
  error "[llength $left] flops have no scan twin"
}

save_stage 1
