# Slack at the SRAM pins from one sign-off timing session's inputs (sta or openroad):
# SRAM_OUT (a sign-off out folder), SRAM_CORNER (SS or FF), SRAM_REPORT (tsv to write)

set out $env(SRAM_OUT)
set corner $env(SRAM_CORNER)
set session $out/timing/func/$corner/sta.tcl
foreach file [list $session $out/layout/final.odb $out/parasitics/$corner.spef] {
  if {![file readable $file]} {
    puts "FAIL input: $file is missing"
    exit 1
  }
}

# Libraries of sign-off's own session at that corner
namespace eval ::so {}
if {[catch { eval [exec grep -m1 {^set ::so::libs} $session] }] || ![info exists ::so::libs]} {
  puts "FAIL input: no library list in $session"
  exit 1
}
suppress_message STA 1212
foreach lib $::so::libs {
  read_liberty $lib
}
read_db $out/layout/final.odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out/parasitics/$corner.spef] 1]
read_spef $out/parasitics/$corner.spef
sta::set_path_divider /
set ::clock_tree_built 1
set env(SIGNOFF_CORNER) $corner
read_sdc constraints/rasterizer_func.sdc
set_propagated_clock [all_clocks]

# Buffers and delay cells in front of a pin, and the delay they add
proc buffer_chain {pin} {
  set delay 0.0
  set count 0
  while 1 {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] != 1} break
    set inst [get_cells -of_objects $driver]
    if {![regexp {^(BUF|HB)} [get_property $inst ref_name]]} break
    set input [get_pins [get_full_name $inst]/A]
    set delay [expr {$delay + [get_property $driver arrival_max_rise] - [get_property $input arrival_max_rise]}]
    incr count
    set pin $input
  }
  list $count $delay
}

# One line a pin: kind, instance, pin, SRAM clock arrival, setup and hold
# slack, and the buffers in front of an input with their delay. An output's
# slack is the worst over the pins that it drives.
set report [open $env(SRAM_REPORT) w]
puts $report "kind\tinstance\tpin\tclock_ps\tsetup_ps\thold_ps\tbuffers\tbuffer_ps"
set count 0
foreach sram [get_cells -filter "ref_name == fakeram7_256x256" *] {
  set name [get_full_name $sram]
  set clock [get_property [get_pins $name/clk] arrival_max_rise]
  foreach pin [get_pins $name/*] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq "clk" || [get_property $pin direction] ni {input output}} continue
    if {[get_property $pin direction] eq "input"} {
      lassign [buffer_chain $pin] buffers delay
      puts $report [join [list in $name $pin_name $clock [get_property $pin slack_max] \
        [get_property $pin slack_min] $buffers $delay] \t]
    } else {
      set setup 1e9
      set hold 1e9
      foreach load [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        set setup [expr {min($setup, [get_property $load slack_max])}]
        set hold [expr {min($hold, [get_property $load slack_min])}]
      }
      puts $report [join [list out $name $pin_name $clock $setup $hold "" ""] \t]
    }
    incr count
  }
}
close $report
if {!$count} {
  puts "FAIL input: no fakeram7_256x256 pins in $out/layout/final.odb"
  exit 1
}
puts "sram paths: $count pins written to $env(SRAM_REPORT)"
