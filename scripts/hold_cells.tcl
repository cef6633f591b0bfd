# Hold cells of a layout and the endpoints that they serve, at the fast corner
# alone. Settings from the environment:
#   HOLD_INPUT       the layout's database
#   HOLD_PARASITICS  extract (routed wires) or placement (estimated wires)
#   HOLD_REPORT      tsv to write, one line a hold cell
#   PLATFORM_DIR, FAST_LIBS, SDC, THREADS as the layout stages have them
# A hold cell is one that hold repair named hold<N>. For each, the endpoints in
# its fan-out are found through buffers, inverters and logic, and the one whose
# worst hold path runs through the cell is the endpoint it serves; where no
# worst path runs through it, the nearest endpoint stands.

foreach name {HOLD_INPUT HOLD_PARASITICS HOLD_REPORT PLATFORM_DIR FAST_LIBS SDC} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "FAIL input: $name is not set"
    exit 1
  }
}
if {![file readable $env(HOLD_INPUT)]} {
  puts "FAIL input: $env(HOLD_INPUT) is missing"
  exit 1
}
set platform $env(PLATFORM_DIR)
# The tool set's own settings for a session that only reports
if {[info exists env(HOLD_HOOK)] && $env(HOLD_HOOK) ne ""} {
  source $env(HOLD_HOOK)
}
set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 4}]

# One corner a session, so that every arrival and slack is the fast corner's
read_db $env(HOLD_INPUT)
foreach lib $env(FAST_LIBS) {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
switch $env(HOLD_PARASITICS) {
  extract {
    source flow/extract.tcl
    extract_routed [file rootname $env(HOLD_REPORT)]_extracted
  }
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  default {
    puts "FAIL input: HOLD_PARASITICS is $env(HOLD_PARASITICS), not extract or placement"
    exit 1
  }
}

# Shift paths into the scan inputs are timed as the hold repair timed them,
# with scan_en free
unset_case_analysis [get_ports scan_en]

set block [ord::get_db_block]
set env(LIBS) $env(FAST_LIBS)
source [file join [file dirname [info script]] .. flow clock_report.tcl]

proc is_hold_cell {inst} {
  regexp {^hold[0-9]+$} [$inst getName]
}

# Endpoint pins in the fan-out of an output, through any logic, nearest first
proc fanout_endpoints {iterm} {
  set found {}
  set frontier [list $iterm]
  set seen [dict create]
  for {set depth 0} {$depth < 12 && [llength $frontier] && [llength $found] < 64} {incr depth} {
    set next {}
    foreach output $frontier {
      set net [$output getNet]
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend found "port [$bterm getName]"
        }
      }
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        set name "[$inst getName]/[[$load getMTerm] getName]"
        if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm clk] ne "NULL"} {
          lappend found "pin $name"
          continue
        }
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            lappend next $term
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Hold cells and the endpoints in their fan-out
set cells_file [open $env(HOLD_REPORT).cells w]
puts $cells_file "cell\tmaster\tendpoints"
set count 0
set endpoints [dict create]
foreach inst [$block getInsts] {
  if {![is_hold_cell $inst]} continue
  incr count
  set output ""
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      set output $term
    }
  }
  set found [fanout_endpoints $output]
  puts $cells_file [join [list [$inst getName] [[$inst getMaster] getName] [join [lmap item $found {lindex $item 1}] " "]] \t]
  foreach item $found {
    dict set endpoints $item 1
  }
}
close $cells_file
if {!$count} {
  puts "FAIL input: no hold cells in $env(HOLD_INPUT)"
  exit 1
}

# Clock pins of every register, clock gate and macro: arrivals and the tap
# that each hangs from
set clocks_file [open $env(HOLD_REPORT).clocks w]
puts $clocks_file "instance\tmaster\tpin\tarrival_max_ps\tarrival_min_ps\ttap"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set term [$inst findITerm CLK]
  if {$term eq "NULL"} {
    set term [$inst findITerm clk]
  }
  if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
  set pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
  set tap [tap_of $term]
  puts $clocks_file [join [list [$inst getName] [$master getName] [[$term getMTerm] getName] \
    [format %.2f [get_property $pin arrival_max_rise]] [format %.2f [get_property $pin arrival_min_rise]] \
    [expr {$tap eq "" ? "-" : [regsub -all { } $tap :]}]] \t]
}
close $clocks_file

# The worst hold path to each of those endpoints, as text: path objects of the
# place-and-route tool go stale after about a thousand searches
set pins {}
set ports {}
foreach item [dict keys $endpoints] {
  lassign $item kind name
  if {$kind eq "port"} {
    lappend ports $name
  } else {
    lappend pins $name
  }
}
set targets [concat [get_pins $pins] [expr {[llength $ports] ? [get_ports $ports] : {}}]]
report_checks -path_delay min -to $targets -endpoint_count 1 -group_path_count 1000000 \
  -format full -digits 2 > $env(HOLD_REPORT).paths
puts "hold cells: $count, [dict size $endpoints] endpoints, written to $env(HOLD_REPORT).*"
