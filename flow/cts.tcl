# Clock tree, then timing repair at the slow and fast corners on the tree's
# real latencies, and detailed placement

source [file join [file dirname [info script]] read.tcl]
check_constraints

set block [ord::get_db_block]

# Clock wires are estimated on M5, where the tree is routed, and not at the
# platform's average clock wire, which is more than twice as resistive
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set clock_buffers $env(CLOCK_BUFFERS)
if {$env(CLOCK_TRUNK) ne ""} {
  source $env(CLOCK_TRUNK)
} else {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
    -max_slew $env(CLOCK_MAX_SLEW) -max_skew $env(CLOCK_MAX_SKEW)
}

# Port budgets count from the mean arrival of the built tree, so the
# constraints are read again with the latencies in place. A level that
# balances its tree on global routes (CTS_WIRES) is repaired on them too.
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
set routed_wires [expr {$env(CTS_WIRES) eq "global_route"}]
proc stage_parasitics {} {
  if {$::routed_wires} {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
if {$routed_wires} {
  global_route
}
stage_parasitics

set reports $build/reports
file mkdir $reports

# The groups then come within the balancing step of their aims; threshold
# flavours trim them further where the level asks (CLOCK_TRIM)
if {"cts" in $env(CLOCK_TRIM)} {
  source [file join [file dirname [info script]] clock_trim.tcl]
  trim_clock_groups $env(CLOCK_TRIM_LEAD) $reports/cts_clock_trim.txt $env(CLOCK_TRIM_SIDE)
  stage_parasitics
}
if {[info procs report_clock_taps] ne ""} {
  report_clock_taps $reports/cts_clock_taps.txt
}
report_clock_latency -include_internal_latency > $reports/cts_latency.txt
report_clock_skew > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt

# Setup is repaired in functional mode. Scan enable is then freed for the
# hold repair, so that the shift paths into the scan inputs get their hold
# buffers too.
if {$routed_wires} {
  global_route -start_incremental
}
repair_design
repair_timing -setup
unset_case_analysis [get_ports scan_en]
repair_hold $env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
check_placement
if {$routed_wires} {
  global_route -end_incremental
}

stage_parasitics
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} -corner slow > $reports/cts_setup.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} -corner fast > $reports/cts_hold.txt

write_db $build/8_cts.odb
