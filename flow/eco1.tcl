# ECO 1 (STATUS_CLEAR, IDCODE version 1) in gates on release 1.1's routed top

source [file join [file dirname [info script]] read.tcl]
check_constraints

set block [ord::get_db_block]
set eco_dir $env(ECO_DIR)
set reports $eco_dir/reports
file mkdir $reports
set summary [open $reports/eco1_summary.txt w]

# Sign-off's parasitics of release 1.1, one extraction for every corner as
# sign-off has it. The nets that the change adds carry their pins' load alone
# until they are routed and extracted at the end.
foreach corner {slow fast} {
  read_spef -corner $corner $env(ECO_SPEF)
}
proc slack_line {when} {
  format "%s: worst setup slack %.1f ps (slow), worst hold slack %.1f ps (fast)" $when \
    [worst_slack -max -corner slow] [worst_slack -min -corner fast]
}
puts $summary [slack_line "release 1.1, sign-off parasitics"]

# Netlist queries. Every object that the change touches is found from the
# registers that the RTL names, and the stage stops where the netlist does not
# have the shape that it expects. The database keeps brackets escaped.
proc inst {name} {
  set found [$::block findInst [string map {\[ \\[ \] \\]} $name]]
  if {$found eq "NULL"} {
    error "no cell $name"
  }
  return $found
}

proc plain_name {object} {
  return [string map {\\ {}} [$object getName]]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc driver {net {required 1}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  if {$required} {
    error "net [$net getName] has no driving cell"
  }
  return NULL
}

proc master_of {inst} {
  return [[$inst getMaster] getName]
}

# The driver of a net behind any buffers
proc source_cell {net} {
  set cell [driver $net 0]
  while {$cell ne "NULL" && [string match BUF* [master_of $cell]]} {
    set cell [driver [pin_net $cell A] 0]
  }
  return $cell
}

proc expect {condition message} {
  if {![uplevel 1 [list expr $condition]]} {
    error "netlist differs from release 1.1: $message"
  }
}

# Value that an input pin of a decode gate takes from register bits: the
# register name and 1 for its true value, 0 for its complement (the flops
# have an inverted output alone)
proc register_term {net} {
  if {[$net getSigType] in {POWER GROUND}} {
    return {}
  }
  set polarity 0
  set cell [driver $net 0]
  while {$cell ne "NULL" && [regexp {^(BUF|INV)} [master_of $cell] -> kind]} {
    if {$kind eq "INV"} {
      set polarity [expr {!$polarity}]
    }
    set cell [driver [pin_net $cell A] 0]
  }
  if {$cell eq "NULL" || (![string match *DFF* [master_of $cell]] && ![string match SDF* [master_of $cell]])} {
    return {}
  }
  return [list [plain_name $cell] $polarity]
}

# The input pin of a decode gate that reads bit 0 of the given register
proc bit_zero_pin {gate register} {
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    set term [register_term [$iterm getNet]]
    if {[string match "${register}\\\[0\\\]*" [lindex $term 0]]} {
      return [$iterm getMTerm]
    }
  }
  error "[$gate getName] reads no bit 0 of $register"
}

# Edits: every new cell and net, and every net whose pins change, is kept for
# the reports, the placement and the rerouting below
set new_cells {}
set new_nets {}
set changed_nets {}

proc place_near {inst anchor} {
  set location [$anchor getLocation]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

proc add_cell {name master anchor} {
  make_instance $name $master
  set cell [inst $name]
  place_near $cell $anchor
  lappend ::new_cells $cell
  return $cell
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  lappend ::new_nets $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::changed_nets $old
  }
  $iterm connect $net
  lappend ::changed_nets $net
}

# Release 1.1's cells without the fillers, to count what the ECO changes
remove_fillers
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set release [dict create]
foreach cell [$block getInsts] {
  dict set release [$cell getName] [cell_state $cell]
}
global_route -start_incremental

# Test access port: STATUS_CLEAR toggles the request as STATUS does. The
# request's enable decodes the shifted instruction with Update-IR; its bit 0
# input goes to the bit 1 input's net, so that 1010 and 1011 both enable it.
set request [inst {u_jtag_tap/status_request$_DFFE_NN0P_}]
set toggle [driver [pin_net $request D]]
expect {[string match XOR2* [master_of $toggle]]} "status_request D is not an XOR"
set enable {}
foreach pin {A B} {
  set net [pin_net $toggle $pin]
  if {[string match AND4* [master_of [driver $net]]]} {
    set enable $net
  }
}
expect {$enable ne ""} "no AND4 enable at the request toggle"
set request_decode [driver $enable]
set shift_zero [bit_zero_pin $request_decode u_jtag_tap/instruction_shift]
set shift_one_net {}
foreach iterm [$request_decode getITerms] {
  if {[lindex [register_term [$iterm getNet]] 0] eq {u_jtag_tap/instruction_shift[1]$_SDFFE_PP0P_}} {
    set shift_one_net [$iterm getNet]
  }
}
expect {$shift_one_net ne ""} "request decode reads no instruction_shift[1]"
set shift_zero_complement [pin_net $request_decode [$shift_zero getName]]
connect $request_decode [$shift_zero getName] $shift_one_net

# The clear qualifier: loaded with the toggle, 1 for STATUS_CLEAR, cleared by
# jtag_trst_n, on the falling edge of jtag_tck like the request
set qualifier [add_cell {u_jtag_tap/status_clear$_DFFE_NN0P_} [master_of $request] $request]
foreach pin {CLK RESETN SETN} {
  connect $qualifier $pin [pin_net $request $pin]
}
set qualifier_complement [add_net u_jtag_tap/eco1_status_clear_n]
connect $qualifier QN $qualifier_complement
set enable_complement [add_net u_jtag_tap/eco1_request_enable_n]
set inverter [add_cell u_jtag_tap/eco1_request_enable_inv INVx1_ASAP7_75t_R $request_decode]
connect $inverter A $enable
connect $inverter Y $enable_complement
set qualifier_next [add_net u_jtag_tap/eco1_status_clear_next]
set select [add_cell u_jtag_tap/eco1_status_clear_select AOI22x1_ASAP7_75t_R $request]
connect $select A1 $enable
connect $select A2 $shift_zero_complement
connect $select B1 $enable_complement
connect $select B2 $qualifier_complement
connect $select Y $qualifier_next
connect $qualifier D $qualifier_next

# STATUS_CLEAR selects the STATUS register: the instruction decode of 1010
# loses its bit 0 input the same way
set status_decode {}
foreach cell [[$block findModule jtag_tap] getInsts] {
  if {![string match AND4* [master_of $cell]]} continue
  set code {}
  foreach pin {A B C D} {
    lappend code [register_term [pin_net $cell $pin]]
  }
  set bits [dict create]
  foreach term $code {
    if {[regexp {^u_jtag_tap/instruction\[(\d)\]} [lindex $term 0] -> bit]} {
      dict set bits $bit [lindex $term 1]
    }
  }
  if {[dict size $bits] == 4 && [dict get $bits 3] == 1 && [dict get $bits 2] == 0 &&
      [dict get $bits 1] == 1 && [dict get $bits 0] == 0} {
    lappend status_decode $cell
  }
}
expect {[llength $status_decode] == 1} "[llength $status_decode] decodes of instruction 1010"
set status_decode [lindex $status_decode 0]
set zero_pin [[bit_zero_pin $status_decode u_jtag_tap/instruction] getName]
foreach iterm [$status_decode getITerms] {
  if {[lindex [register_term [$iterm getNet]] 0] eq {u_jtag_tap/instruction[1]$_DFFE_NN0P_}} {
    connect $status_decode $zero_pin [$iterm getNet]
  }
}

# IDCODE version 1: bit 28 captures 1 with the IDCODE instruction, from the
# same capture term as the IDCODE bits that are already 1
set idcode_capture {}
set bit_26 [inst {u_jtag_tap/data_shift[26]$_DFFE_PP_}]
foreach cell [[$block findModule jtag_tap] getInsts] {
  if {![string match AND2* [master_of $cell]]} continue
  foreach pin {A B} {
    set decode [source_cell [pin_net $cell $pin]]
    if {$decode eq "NULL" || ![string match AND4* [master_of $decode]]} continue
    set bits [dict create]
    foreach decode_pin {A B C D} {
      set term [register_term [pin_net $decode $decode_pin]]
      if {[regexp {^u_jtag_tap/instruction\[(\d)\]} [lindex $term 0] -> bit]} {
        dict set bits $bit [lindex $term 1]
      }
    }
    if {[dict size $bits] == 4 && [dict get $bits 3] == 0 && [dict get $bits 2] == 0 &&
        [dict get $bits 1] == 0 && [dict get $bits 0] == 1} {
      lappend idcode_capture [pin_net $cell Y]
    }
  }
}
expect {[llength $idcode_capture] == 1} "[llength $idcode_capture] IDCODE capture terms"
set bit_28 [inst {u_jtag_tap/data_shift[28]$_DFFE_PP_}]
set version [add_cell u_jtag_tap/eco1_idcode_version OR2x2_ASAP7_75t_R $bit_28]
set version_next [add_net u_jtag_tap/eco1_data_shift_28_next]
connect $version A [pin_net $bit_28 D]
connect $version B [lindex $idcode_capture 0]
connect $version Y $version_next
connect $bit_28 D $version_next

# Core: the synchronized request against the acknowledge (XOR of the request
# and the acknowledge's complement, 1 while the two are level)
set acknowledge [inst {u_status_counters.status_acknowledge$_SDFFE_PP0P_}]
set level {}
foreach iterm [[pin_net $acknowledge QN] getITerms] {
  if {[$iterm isInputSignal] && [string match XOR2* [master_of [$iterm getInst]]]} {
    lappend level [pin_net [$iterm getInst] Y]
  }
}
expect {[llength $level] == 1} "[llength $level] compares of request and acknowledge"
set level [lindex $level 0]

# rst_n of the core, from the output gate of its reset synchronizer, taken
# from the copy of its buffer tree nearest each new gate
set core_sync [[$block findModInst u_reset_control.u_core_sync] getMaster]
set core_reset {}
foreach cell [$core_sync getInsts] {
  if {[string match AOI21* [master_of $cell]]} {
    lappend core_reset [pin_net $cell Y]
  }
}
expect {[llength $core_reset] == 1} "[llength $core_reset] output gates in the core reset synchronizer"
set core_reset [lindex $core_reset 0]

proc nearest_copy {net anchor} {
  lassign [$anchor getLocation] x y
  set best $net
  set best_distance inf
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    lassign [[driver $current] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$distance < $best_distance} {
      set best $current
      set best_distance $distance
    }
    foreach iterm [$current getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [master_of $cell]]} {
        lappend queue [pin_net $cell Y]
      }
    }
  }
  return $best
}

# The clear decision and the levelled flag: scan flops on the clock leaf and
# scan enable of the first count bit, stitched into its chain just ahead of it
set count_zero [inst {u_status_counters.config_count[0]$_SDFFE_PP0P_}]
set decision [add_cell {u_status_counters.clear_decision$_SDFF_PP0_} SDFHx1_ASAP7_75t_R $count_zero]
set levelled [add_cell {u_status_counters.levelled$_SDFF_PP0_} SDFHx1_ASAP7_75t_R $count_zero]
foreach flop [list $levelled $decision] {
  connect $flop CLK [pin_net $count_zero CLK]
  connect $flop SE [pin_net $count_zero SE]
}
set chain_predecessor [pin_net $count_zero SI]
set levelled_complement [add_net u_status_counters.eco1_levelled_n]
set clear_complement [add_net u_status_counters.eco1_clear_decision_n]
connect $levelled SI $chain_predecessor
connect $levelled QN $levelled_complement
connect $decision SI $levelled_complement
connect $decision QN $clear_complement
connect $count_zero SI $clear_complement

# Decision: request and acknowledge differ, the qualifier is set, the
# handshake has been level since rst_n, and rst_n is high
set decision_terms [add_net u_status_counters.eco1_clear_terms]
set gate [add_cell u_status_counters.eco1_clear_terms_nor NOR3x1_ASAP7_75t_R $decision]
connect $gate A $level
connect $gate B $qualifier_complement
connect $gate C $levelled_complement
connect $gate Y $decision_terms
set decision_next [add_net u_status_counters.eco1_clear_decision_next]
set gate [add_cell u_status_counters.eco1_clear_decision_and AND2x2_ASAP7_75t_R $decision]
connect $gate A $decision_terms
connect $gate B [nearest_copy $core_reset $decision]
connect $gate Y $decision_next
connect $decision D $decision_next

# Levelled: set at the first edge with request and acknowledge equal
set levelled_true [add_net u_status_counters.eco1_levelled]
set gate [add_cell u_status_counters.eco1_levelled_inv INVx1_ASAP7_75t_R $levelled]
connect $gate A $levelled_complement
connect $gate Y $levelled_true
set levelled_next [add_net u_status_counters.eco1_levelled_next]
set gate [add_cell u_status_counters.eco1_levelled_or OA21x2_ASAP7_75t_R $levelled]
connect $gate A1 $levelled_true
connect $gate A2 $level
connect $gate B [nearest_copy $core_reset $levelled]
connect $gate Y $levelled_next
connect $levelled D $levelled_next

# The snapshot loads again while the decision is set: its hold term, level
# request and acknowledge, is dropped then
set snapshot_hold [add_net u_status_counters.eco1_snapshot_hold]
set hold_loads {}
foreach iterm [$level getITerms] {
  set cell [$iterm getInst]
  if {[$iterm isInputSignal] && [lsearch -exact $new_cells $cell] < 0} {
    lappend hold_loads $cell [[$iterm getMTerm] getName]
  }
}
foreach {cell pin} $hold_loads {
  connect $cell $pin $snapshot_hold
}
set gate [add_cell u_status_counters.eco1_snapshot_hold_and AND2x2_ASAP7_75t_R [driver $level]]
connect $gate A $level
connect $gate B $clear_complement
connect $gate Y $snapshot_hold

# Counters: a decision restarts all three, each at 1 if its event comes at
# that edge. rst_n still comes first.
set clear [add_net u_status_counters.eco1_clear_decision]
set gate [add_cell u_status_counters.eco1_clear_decision_inv INVx1_ASAP7_75t_R $count_zero]
connect $gate A $clear_complement
connect $gate Y $clear
foreach counter {config_count waveform_count half_count} event {config_dropped waveform_dropped half_discarded} {
  set source [inst "u_write_control.${event}\$_SDFF_PP0_"]
  set first [inst "u_status_counters.${counter}\[0\]\$_SDFFE_PP0P_"]
  set event_true [add_net u_status_counters.eco1_${event}]
  set gate [add_cell u_status_counters.eco1_${event}_inv INVx1_ASAP7_75t_R $first]
  connect $gate A [pin_net $source QN]
  connect $gate Y $event_true
  for {set bit 0} {$bit < 16} {incr bit} {
    set flop [inst "u_status_counters.${counter}\[$bit\]\$_SDFFE_PP0P_"]
    set count_next [pin_net $flop D]
    set restart_next [add_net "u_status_counters.eco1_${counter}_next_$bit"]
    if {$bit == 0} {
      set gate [add_cell "u_status_counters.eco1_${counter}_restart_$bit" AO32x1_ASAP7_75t_R $flop]
      connect $gate A1 $clear
      connect $gate A2 $event_true
      connect $gate A3 [nearest_copy $core_reset $flop]
      connect $gate B1 $clear_complement
      connect $gate B2 $count_next
    } else {
      set gate [add_cell "u_status_counters.eco1_${counter}_restart_$bit" AND2x2_ASAP7_75t_R $flop]
      connect $gate A $count_next
      connect $gate B $clear_complement
    }
    connect $gate Y $restart_next
    connect $flop D $restart_next
  }
}

puts $summary "cells added by the change: [llength $new_cells]"

# Gates left without a load by the rewiring are removed
set swept {}
foreach net [lsort -unique $changed_nets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    set cell [driver $net]
    lappend swept [$cell getName]
  }
}
puts $summary "gates swept: [llength $swept] $swept"
foreach name $swept {
  delete_instance $name
}

# Repair with the flow's margins. Every cell of release 1.1 is held as it is
# and where it is, so that repair can only size the new cells and buffer
# nets, and detailed placement moves the new cells alone.
set held {}
set locked {}
foreach cell [$block getInsts] {
  if {![dict exists $release [$cell getName]]} continue
  if {![$cell isDoNotTouch]} {
    $cell setDoNotTouch 1
    lappend held $cell
  }
  if {[$cell getPlacementStatus] eq "PLACED"} {
    $cell setPlacementStatus LOCKED
    lappend locked $cell
  }
}
repair_design
repair_timing -setup -setup_margin $env(ECO_SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
repair_hold $env(ECO_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
foreach cell $held {
  $cell setDoNotTouch 0
}

detailed_placement
foreach cell $locked {
  $cell setPlacementStatus PLACED
}
check_placement

# Figures against release 1.1
set added {}
set resized 0
set moved 0
foreach cell [$block getInsts] {
  set name [$cell getName]
  if {![dict exists $release $name]} {
    lappend added $cell
    continue
  }
  lassign [dict get $release $name] master x y orient
  if {$master ne [[$cell getMaster] getName]} {
    incr resized
  }
  if {[list $x $y $orient] ne [list {*}[$cell getLocation] [$cell getOrient]]} {
    incr moved
  }
}
set removed 0
dict for {name state} $release {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
puts $summary "cells added: [llength $added], of which the change [llength $new_cells] and repair [expr {[llength $added] - [llength $new_cells]}]"
puts $summary "cells removed: $removed (fillers not counted), resized: $resized, moved: $moved"
expect {$moved == 0} "$moved of its cells moved"

# Every net whose pins were added, removed or moved loses its wire and is
# routed afresh
set reroute $changed_nets
foreach cell $added {
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend reroute [$iterm getNet]
    }
  }
}
set rerouted 0
foreach net [lsort -unique $reroute] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts $summary "nets rerouted: $rerouted"
global_route -end_incremental
detailed_route -output_drc $reports/eco1_drc.rpt -verbose 1

# Fillers back in every gap, and the new cells' supplies
filler_placement $env(FILL_CELLS)
global_connect
check_placement

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog $eco_dir/final.v

# Scan chains of the ECO: the two new flops ahead of the first count bit
set listing [open $env(SCAN_LISTING)]
set lines [split [string trimright [read $listing] \n] \n]
close $listing
set chains [open $eco_dir/scan_chains.txt w]
set header -1
set output {}
foreach line $lines {
  if {[string trim $line] eq [plain_name $count_zero]} {
    lappend output "  [plain_name $levelled]" "  [plain_name $decision]"
    lassign [lindex $output $header] word chain scan_in scan_out length inversions
    lset output $header "chain $chain $scan_in $scan_out [expr {$length + 2}] [expr {$inversions + 2}]"
  }
  if {[string match "chain *" $line]} {
    set header [llength $output]
  }
  lappend output $line
}
puts $chains [join $output \n]
close $chains

drt::check_drc -output_file $reports/eco1_final_drc.rpt
set channel [open $reports/eco1_final_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
puts $summary "router design rule markers: $markers"

extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
puts $summary [slack_line "after the ECO, extracted"]
report_checks -path_delay max -through [get_pins -of_objects [get_cells -hierarchical *eco1_*]] \
  -group_path_count 10 -corner slow > $reports/eco1_setup.txt
report_checks -path_delay min -through [get_pins -of_objects [get_cells -hierarchical *eco1_*]] \
  -group_path_count 10 -corner fast > $reports/eco1_hold.txt
close $summary
