# Global route, repair on its wires, detailed route

source [file join [file dirname [info script]] read.tcl]
check_constraints

set_wire_rc -clock -layer M5

set reports $build/reports
file mkdir $reports

foreach {layer adjustment} $env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route; overflow stops the stage here, before the detailed route
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_checks -path_delay max -sort_by_slack -group_path_count 20 -corner slow \
  > $reports/global_route_setup.txt
set summary [open $reports/global_route_summary.txt w]
puts $summary [format "worst setup slack %.1f ps (slow)" [worst_slack -max -corner slow]]
puts $summary [format "worst hold slack %.1f ps (fast)" [worst_slack -min -corner fast]]
close $summary

# Repair on the global routes, hold with scan_en free as at the tree
global_route -start_incremental
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_hold $env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement
global_route -end_incremental

estimate_parasitics -global_routing
set setup_slack [worst_slack -max -corner slow]
set summary [open $reports/global_route_summary.txt a]
puts $summary [format "after repair: worst setup slack %.1f ps (slow), worst hold slack %.1f ps (fast)" \
  $setup_slack [worst_slack -min -corner fast]]
close $summary

# Detailed routing only for a clock nearly met: a miss of over 5% of the
# period on the global routes is not closed by routing
set period [get_property [get_clocks clk] period]
if {$setup_slack < -0.05 * $period} {
  error [format "setup misses by %.1f ps on the global routes, see %s" [expr {-$setup_slack}] $reports/global_route_setup.txt]
}

detailed_route -output_drc $reports/route_drc.rpt -verbose 1

write_db $build/9_route.odb
