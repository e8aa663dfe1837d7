# Filled layout with every fill shape drawn as VSS wiring, for extraction

source [file join [file dirname [info script]] .. flow stage.tcl]

read_lefs
read_def $::env(LAYOUT_IN)

# The extractor leaves fill shapes out but extracts supply wiring, so fill
# drawn as VSS counts as grounded metal. That bounds from above the load that
# the floating fill adds to a signal net.
set ground [[block] findNet VSS]
if {$ground eq "NULL"} {
  error "no VSS net in $::env(LAYOUT_IN)"
}
set wire [odb::dbSWire_create $ground ROUTED]
set count 0
foreach fill [[block] getFills] {
  set box [$fill getRect]
  odb::dbSBox_create $wire [$fill getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  odb::dbFill_destroy $fill
  incr count
}
if {$count == 0} {
  error "no fill in $::env(LAYOUT_IN)"
}
puts "fill: $count shapes drawn as VSS"

write_def $::env(LAYOUT_OUT)
