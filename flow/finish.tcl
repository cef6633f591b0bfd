# Fillers, the final database and netlist, and the final reports on
# extracted wires

set ::constraints_after_extraction 1
source [file join [file dirname [info script]] read.tcl]

set block [ord::get_db_block]

# Every gap in the rows gets a filler; taps stay where they are
filler_placement $env(FILL_CELLS)
global_connect
check_placement

# The database goes out before extraction, which drops the router's patches.
# The platform has no antenna rules, so there is no antenna check.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

set reports $build/reports
file mkdir $reports
drt::check_drc -output_file $reports/final_drc.rpt
set channel [open $reports/final_drc.rpt]
set route_markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel

extract_routed $build/extract_finish
read_constraints

# Timing at both corners: setup at the slow one, hold at both
report_checks -path_delay max -sort_by_slack -group_path_count 20 -format full_clock_expanded \
  -fields {fanout cap slew} -corner slow > $reports/final_setup.txt
foreach corner {slow fast} {
  report_checks -path_delay min -sort_by_slack -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -corner $corner > $reports/final_hold_$corner.txt
  report_clock_latency -include_internal_latency -corner $corner > $reports/final_latency_$corner.txt
  report_clock_skew -corner $corner > $reports/final_skew_$corner.txt
}

# Arrival by group of sinks of a level with its own clock tree
if {$env(CLOCK_TRUNK) ne ""} {
  source [file join [file dirname [info script]] clock_report.tcl]
  report_clock_taps $reports/final_clock_taps.txt
}

# Largest clock slew at a register or macro clock pin
set worst_slew 0.0
set worst_slew_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max_rise]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
}

# Cells by threshold flavour and their area, without taps, fillers and macros
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILLER* $name]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    dict incr counts $flavour
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]

set summary [open $reports/final_summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%s: worst setup slack %.1f ps, total negative %.1f ps, worst hold slack %.1f ps" \
    $corner [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner]]
}
puts $summary [format "largest clock slew at a register pin %.1f ps (slow), at %s" $worst_slew $worst_slew_pin]
puts $summary "router design rule markers $route_markers"
puts $summary "cells $cells (RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL])"
puts $summary [format "SLVT share %.1f%%" [expr {100.0 * [dict get $counts SL] / $cells}]]
puts $summary [format "cell area %.1f um2" $cell_area]
close $summary
report_design_area >> $reports/final_summary.txt
set channel [open $reports/final_summary.txt]
puts [read $channel]
close $channel
