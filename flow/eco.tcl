# Timing ECO on the routed database: repair on extracted wires, then route
# only the nets that the repair touched.
#
# ECO_PASS full repairs setup, slew and hold with the slow and fast corners
# loaded. ECO_PASS fast_hold repairs hold alone with the fast corner alone
# loaded, as sign-off times it, one corner a session: the port budgets count
# from the register nearest the mean clock arrival (at_mean_arrival), and with
# both corners loaded that is the one nearest at both, whose fast arrival can
# lie 10 ps or more from the one that sign-off takes at the fast corner alone
# (runs/top-22.rst). Setup is then judged at the slow corner by the next stage.

set ::constraints_after_extraction 1
source [file join [file dirname [info script]] read.tcl]

set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports

set pass $env(ECO_PASS)
extract_routed $build/extract_eco_${pass}_before
read_constraints
check_constraints
proc slack_line {when} {
  if {$::pass eq "full"} {
    format "%s: worst setup slack %.1f ps (slow), worst hold slack %.1f ps (fast)" $when \
      [worst_slack -max -corner slow] [worst_slack -min -corner fast]
  } else {
    format "%s: worst hold slack %.1f ps (fast corner alone, scan_en free)" $when [worst_slack -min]
  }
}
set summary [open $reports/eco_${pass}_summary.txt w]
if {$pass eq "fast_hold"} {
  unset_case_analysis [get_ports scan_en]
}
puts $summary [slack_line before]

# The clock groups are trimmed to their aims on the extracted wires, by
# threshold flavours alone, where the level asks (CLOCK_TRIM)
if {$pass eq "full" && "eco" in $env(CLOCK_TRIM)} {
  source [file join [file dirname [info script]] clock_trim.tcl]
  report_clock_taps $reports/eco_clock_taps_before.txt
  report_clock_taps $reports/eco_clock_taps_before_fast.txt min
  set swaps [trim_clock_groups $env(CLOCK_TRIM_LEAD) $reports/eco_clock_trim.txt $env(CLOCK_TRIM_SIDE)]
  report_clock_taps $reports/eco_clock_taps_after.txt
  report_clock_taps $reports/eco_clock_taps_after_fast.txt min
  puts $summary "clock trim: $swaps flavour swaps (eco_clock_trim.txt)"
}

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
# loads unrepaired, and hold with scan_en free. Setup is repaired after the
# slew repair, whose buffers on long wires cost a spine path 78 ps once
# (runs/power-1.rst).
global_route -start_incremental
if {$pass eq "full"} {
  unset_case_analysis [get_ports {scan_en test_mode}]
  repair_design
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN)
  unset_case_analysis [get_ports scan_en]
  repair_hold $env(ECO_HOLD_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
} else {
  set kept {}
  set channel [open $build/eco_setup_critical.txt]
  foreach name [split [string trim [read $channel]] \n] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept $inst
    }
  }
  close $channel
  puts $summary "cells kept as they are for setup: [llength $kept]"
  repair_hold $env(ECO_HOLD_MARGIN)
  foreach inst $kept {
    $inst setDoNotTouch 0
  }
}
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
detailed_route -output_drc $reports/eco_${pass}_drc.rpt -verbose 1

extract_routed $build/extract_eco_${pass}_after
puts $summary [slack_line after]

# The cells on paths with little setup slack at the slow corner, which the
# fast corner's pass cannot see: it leaves them as they are. A hold repair
# there took a port path's buffer down to a delay cell, 30 ps of setup.
set critical_file $build/eco_setup_critical.txt
if {$pass eq "full"} {
  set channel [open $critical_file w]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack < $env(ECO_SETUP_KEEP)} {
        puts $channel [$inst getName]
        incr count
        break
      }
    }
  }
  close $channel
  puts $summary "cells on paths under $env(ECO_SETUP_KEEP) ps of setup slack: $count ($critical_file)"
}
close $summary

write_db $env(ECO_OUTPUT)
