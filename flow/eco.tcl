# Timing ECO on the routed database: repair on extracted wires, then route
# only the nets that the repair touched

source [file join [file dirname [info script]] read.tcl]
check_constraints

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set summary [open $reports/eco_summary.txt w]
puts $summary [format "before: worst setup slack %.1f ps (slow), worst hold slack %.1f ps (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]

# Cells before the repair, to find what it changed
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Repair on extracted wires. Slew is repaired with the test pins free, since
# under case analysis their trees count as constant and keep the slew of their
# loads unrepaired, and hold with scan_en free.
global_route -start_incremental
repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN)
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports test_mode]
repair_hold $env(ECO_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement

# A net on a cell that is new, resized or moved loses its wire, so that the
# router takes it afresh; the others keep theirs
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [cell_state $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr touched
    }
  }
}
puts $summary "nets rerouted: $touched"
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts $summary [format "after: worst setup slack %.1f ps (slow), worst hold slack %.1f ps (fast)" \
  [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
close $summary

write_db $build/10_eco.odb
