# Port buffers, repair of slew, load and setup, the scan enable tree, detailed placement
# and the timing report at the slow corner with ideal clocks

source [file join [file dirname [info script]] read.tcl]
check_constraints

estimate_parasitics -placement

# Every port that switches gets a buffer of its own at the pin
buffer_ports

# Repair leaves the nets of ports under case analysis as they are, so scan_en
# is freed while slew and load are repaired, to get its buffer tree, and then
# held at its functional value again
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
global_connect
detailed_placement
estimate_parasitics -placement
repair_timing -setup
global_connect
detailed_placement
check_placement

estimate_parasitics -placement
set reports $build/reports
file mkdir $reports
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} > $reports/place_setup.txt
report_checks -path_delay max -sort_by_slack -group_path_count 1000 -slack_max 0 -format end \
  > $reports/place_setup_misses.txt
report_checks -path_delay min -sort_by_slack -group_path_count 20 > $reports/place_hold.txt

# Cells by threshold flavour; taps are no logic and stay out of the count
set counts [dict create R 0 L 0 SL 0]
set taps 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    incr taps
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set summary [open $reports/place_summary.txt w]
puts $summary [format "worst setup slack %.1f ps" [worst_slack -max]]
puts $summary [format "total negative setup slack %.1f ps" [total_negative_slack -max]]
puts $summary [format "worst hold slack %.1f ps" [worst_slack -min]]
puts $summary "cells $cells (RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL]), taps $taps"
puts $summary [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts SL] / $cells}]]
close $summary
report_design_area >> $reports/place_summary.txt
set channel [open $reports/place_summary.txt]
puts [read $channel]
close $channel

write_db $build/7_place.odb
write_def $build/7_place.def
write_verilog $build/7_place.v
