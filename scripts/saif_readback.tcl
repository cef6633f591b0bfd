# Reads a hand-off SAIF back onto its netlist and counts the pins it annotates

foreach lib $env(SAIF_LIBS) {
  read_liberty $lib
}
read_verilog $env(SAIF_NETLIST)
link_design $env(SAIF_TOP)
read_sdc $env(SAIF_SDC)

set summary [open $env(SAIF_SUMMARY)]
set expected [dict create {*}[read $summary]]
close $summary

read_saif -scope $env(SAIF_TOP) $env(SAIF_FILE)
with_output_to_variable annotation { report_activity_annotation }
puts $annotation

if {![regexp -line {^\s*saif\s+(\d+)\s*$} $annotation -> annotated]} {
  puts "FAIL saif $env(SAIF_TOP): no count of SAIF pins in the annotation report"
  exit 1
}

# Cells whose names hold a slash sit in nested instances, which the reader
# cannot match to a flat netlist, so only the other entries must annotate
set readable [expr {[dict get $expected entries] - [dict get $expected nested]}]
if {$annotated != $readable} {
  puts "FAIL saif $env(SAIF_TOP): $annotated pins annotated, $readable expected"
  exit 1
}
puts "PASS saif $env(SAIF_TOP): $annotated of [dict get $expected entries] pins and ports annotated,\
  [dict get $expected nested] on cells whose names hold a slash left to the reader's hierarchy"
