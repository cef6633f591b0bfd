# Threshold flavour swaps for leakage on the routed database
#
# Each SLVT or LVT logic cell is tried one flavour up (same footprint, so no
# wire changes), largest leakage saving first. A swap stays only where the
# worst setup slack through the cell, and through the cells that drive it,
# is still at least SWAP_SETUP_MARGIN in every mode at the slow corner;
# otherwise it is taken back at once. Sequential cells, clock gates and every
# cell on a clock net stay as they are: setup sees no common trunk, but the
# insertion delay would grow. The stage follows the ECO's slew repair, which
# buffered the longer wires of weaker drivers when it came after the swap
# (runs/power-1.rst), and precedes the last hold pass.

set platform $env(PLATFORM_DIR)
set build $env(BUILD_DIR)
set_thread_count $env(THREADS)

read_db $env(STAGE_INPUT)
foreach lib $env(LIBS) {
  read_liberty $lib
}
source $platform/setRC.tcl
set_dont_use $env(DONT_USE)

set ::tool_hold_repair_options {}
if {$env(STAGE_HOOK) ne ""} {
  source $env(STAGE_HOOK)
}

set reports $build/reports
file mkdir $reports
source [file join [file dirname [info script]] extract.tcl]
extract_routed $build/vt_swap routed

# Every mode at the slow corner, on the extracted wires
set ::clock_tree_built 1
foreach {mode sdc} $env(SWAP_MODES) {
  set_mode $mode
  define_scene slow_$mode -mode $mode -liberty $env(LIBS) -spef routed
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}

set margin $env(SWAP_SETUP_MARGIN)
set summary [open $reports/vt_swap_summary.txt w]
proc worst_by_scene {} {
  set line {}
  foreach {mode sdc} $::env(SWAP_MODES) {
    set slack [sta::worst_slack_scene [sta::find_scene slow_$mode] max]
    lappend line "$mode [format %.1f [expr {$slack * 1e12}]] ps"
  }
  return [join $line ", "]
}
puts $summary "margin $margin ps"
puts $summary "before: worst setup slack [worst_by_scene]"

# Leakage of each cell at the slow corner, from the libraries: the mean of
# its state-dependent values on VDD
set leakage [dict create]
foreach lib $env(LIBS) {
  set cell ""
  set total 0.0
  set states 0
  set value ""
  foreach line [split [exec zcat -f $lib] "\n"] {
    if {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
      if {$cell ne "" && $states > 0} {
        dict set leakage $cell [expr {$total / $states}]
      }
      set cell $name
      set total 0.0
      set states 0
    } elseif {[regexp {^\s*value\s*:\s*"?([-0-9.eE+]+)"?\s*;} $line -> number]} {
      set value $number
    } elseif {[regexp {^\s*related_pg_pin\s*:\s*"?VDD"?\s*;} $line] && $value ne ""} {
      set total [expr {$total + $value}]
      incr states
      set value ""
    } elseif {[regexp {^\s*leakage_power\s*\(} $line]} {
      set value ""
    }
  }
  if {$cell ne "" && $states > 0} {
    dict set leakage $cell [expr {$total / $states}]
  }
}

# One flavour up: SLVT to LVT, LVT to RVT
proc flavour_up {master} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} {
    return ${stem}L
  }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
    return ${stem}R
  }
  return ""
}

proc on_clock_net {inst} {
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Slack through a cell and the cells that drive its inputs
proc worst_through {inst} {
  set worst 1e9
  set name [$inst getName]
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction==output"] {
      set slack [get_property $driver slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The level's views time a block's pins by their own arcs, so a max delay
# that the level sets through a block pin to the registers behind it is
# seen only flat. The cells that drive the block pins in SWAP_KEEP_PINS
# (master/pin), back to the registers or ports before them, stay as they are.
set ::port_cells [dict create]
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master] || [$inst isBlock]} {
    return 1
  }
  return [get_property [get_lib_cells */$master] is_sequential]
}
proc walk_back {net} {
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      set inst [$term getInst]
      if {![$term isOutputSignal] || [is_register $inst]} {
        continue
      }
      dict set ::port_cells [$inst getName] 1
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          lappend pending [$other getNet]
        }
      }
    }
  }
}
if {[info exists env(SWAP_KEEP_PINS)]} {
  foreach entry $env(SWAP_KEEP_PINS) {
    lassign [split $entry /] block_master pin
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] ne $block_master} {
        continue
      }
      set term [$inst findITerm $pin]
      if {$term eq "NULL"} {
        error "SWAP_KEEP_PINS: $block_master has no pin $pin"
      }
      walk_back [$term getNet]
    }
  }
}

set block [ord::get_db_block]
set candidates {}
set kept [dict create sequential 0 clock 0 dont_touch 0 port 0]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set target [flavour_up $master]
  if {$target eq "" || ![dict exists $leakage $master] || ![dict exists $leakage $target]} {
    continue
  }
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master]} {
    continue
  }
  if {[get_property [get_lib_cells */$master] is_sequential] || [string match ICG* $master]} {
    dict incr kept sequential
    continue
  }
  if {[on_clock_net $inst]} {
    dict incr kept clock
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
    continue
  }
  if {[dict exists $::port_cells [$inst getName]]} {
    dict incr kept port
    continue
  }
  lappend candidates [list [expr {[dict get $leakage $master] - [dict get $leakage $target]}] $inst]
}
puts $summary "candidates [llength $candidates]; left alone: [dict get $kept sequential] sequential or clock gates, [dict get $kept clock] on clock nets, [dict get $kept dont_touch] dont_touch, [dict get $kept port] driving kept block pins"

# Two rounds, so that an SLVT cell with slack enough can reach RVT
set log [open $reports/vt_swap_cells.txt w]
puts $log "# cell from to slack_before slack_after kept"
set swapped [dict create]
for {set round 1} {$round <= 2} {incr round} {
  set tried 0
  set taken 0
  foreach entry [lsort -real -decreasing -index 0 $candidates] {
    set inst [lindex $entry 1]
    set master [[$inst getMaster] getName]
    set target [flavour_up $master]
    if {$target eq "" || ![dict exists $leakage $target]} {
      continue
    }
    set before [worst_through $inst]
    if {$before < $margin} {
      continue
    }
    incr tried
    set name [$inst getName]
    replace_cell [get_cells $name] [get_lib_cells */$target]
    set after [worst_through $inst]
    if {$after < $margin} {
      replace_cell [get_cells $name] [get_lib_cells */$master]
      puts $log [format "%s %s %s %.1f %.1f no" $name $master $target $before $after]
      continue
    }
    incr taken
    if {![dict exists $swapped $name]} {
      dict set swapped $name $master
    }
    puts $log [format "%s %s %s %.1f %.1f yes" $name $master $target $before $after]
  }
  puts $summary "round $round: $tried tried, $taken swapped"
  # The next round tries the cells one flavour higher again
  set next {}
  foreach entry $candidates {
    set inst [lindex $entry 1]
    set master [[$inst getMaster] getName]
    set target [flavour_up $master]
    if {$target ne "" && [dict exists $leakage $target] && [dict exists $swapped [$inst getName]]} {
      lappend next [list [expr {[dict get $leakage $master] - [dict get $leakage $target]}] $inst]
    }
  }
  set candidates $next
}
close $log

# A weaker cell can break a slew or load limit: the cell that drives each
# pin over a limit goes back to its own flavour
report_check_types -max_slew -max_capacitance -violators > $reports/vt_swap_electrical.txt
set channel [open $reports/vt_swap_electrical.txt]
set violations [regexp -all -inline -line {^\s*(\S+/\S+|\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+\s+\(VIOLATED\)} [read $channel]]
close $channel
set reverted 0
foreach {line pin} $violations {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $pin]] -filter "direction==output"] {
    set name [get_name [get_cells -of_objects $driver]]
    if {[dict exists $swapped $name]} {
      replace_cell [get_cells $name] [get_lib_cells */[dict get $swapped $name]]
      dict unset swapped $name
      incr reverted
    }
  }
}
report_check_types -max_slew -max_capacitance -violators > $reports/vt_swap_electrical_after.txt
puts $summary "taken back for slew or load: $reverted"

set flavours [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> flavour]} {
    dict incr flavours $flavour
  }
}
set saved 0.0
dict for {name master} $swapped {
  set now [[[$block findInst $name] getMaster] getName]
  set saved [expr {$saved + [dict get $leakage $master] - [dict get $leakage $now]}]
}
puts $summary "cells swapped [dict size $swapped], leakage saved [format %.4g $saved] pW at the slow corner"
puts $summary "cells by flavour: $flavours"
puts $summary "after: worst setup slack [worst_by_scene]"

# The cells on paths under the ECO's keep margin in any mode, which the last
# hold pass, timing the fast corner alone, leaves as they are
if {[info exists env(ECO_SETUP_KEEP)] && $env(ECO_SETUP_KEEP) ne ""} {
  set critical_file $build/eco_setup_critical.txt
  set channel [open $critical_file w]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set slack [get_property [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {$slack ne "" && $slack < $env(ECO_SETUP_KEEP)} {
        puts $channel [$inst getName]
        incr count
        break
      }
    }
  }
  close $channel
  puts $summary "cells on paths under $env(ECO_SETUP_KEEP) ps of setup slack in any mode: $count ($critical_file)"
}
close $summary

write_db $env(SWAP_OUTPUT)
