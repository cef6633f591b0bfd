# Flat timing of the top with every tile instance inside it, one mode and corner a session (sta)

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  if {$default ne ""} { return $default }
  error "$name is not set"
}

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set top_out [setting FLAT_TOP_OUT]
set block_out [setting FLAT_BLOCK_OUT]
set sdc [setting FLAT_SDC]
set work [setting FLAT_WORK]
set top [setting FLAT_TOP rasterizer]
set block [setting FLAT_BLOCK histogram_tile]
set checks [setting FLAT_CHECKS "setup hold"]
set insertion_limit [setting FLAT_INSERTION_PS 595]
set skew_limit [setting FLAT_SKEW_PS 100]
set lib_dir [setting PLATFORM_DIR]/lib/NLDM
set label "$mode $corner"
set failures 0

proc verdict {ok figure text} {
  if {!$ok} { incr ::failures }
  puts "[expr {$ok ? "PASS" : "FAIL"}] $figure $::label: $text"
}

proc stop {text} {
  verdict 0 input $text
  exit 1
}

proc ps {value} { format %.1f $value }

proc attempt {what script} {
  if {[catch { uplevel 1 $script } message]} { stop "$what: $message" }
}

# Inputs
set top_netlist $top_out/layout/final.v
set block_netlist $block_out/layout/final.v
set top_spef $top_out/parasitics/$corner.spef
set block_spef $block_out/parasitics/$corner.spef
foreach file [list $top_netlist $block_netlist $top_spef $block_spef $sdc] {
  if {![file readable $file]} { stop "$file is missing" }
}

# Libraries at the session's corner
# The when condition on an ICG's CLK to GCLK arc lets OpenSTA drop that arc
# where scan_en holds SE by case analysis. Sign-off times the gates without
# it, so each SEQ library is read from a copy that leaves the condition out.
file mkdir $work
suppress_msg 1212
set families {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
  SIMPLE_%s_%s_nldm_211120.lib.gz}
foreach vt {RVT LVT SLVT} {
  foreach pattern $families {
    attempt "reading Liberty" { read_liberty $lib_dir/asap7sc7p5t_[format $pattern $vt $corner] }
  }
  set source [open $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]
  set copy $work/SEQ_${vt}_${corner}.lib
  set sink [open $copy w]
  set previous ""
  while {[gets $source line] >= 0} {
    if {![string match "*timing_type : combinational*" $previous] || ![string match "*when : *SE*" $line]} {
      puts $sink $line
    }
    set previous $line
  }
  close $source
  close $sink
  attempt "reading Liberty" { read_liberty $copy }
}
attempt "reading Liberty" { read_liberty $lib_dir/fakeram7_256x256.lib }

# Netlists of both levels
attempt "reading $top_netlist" { read_verilog $top_netlist }
attempt "reading $block_netlist" { read_verilog $block_netlist }
attempt "linking $top" { link_design $top }
set instances [lsort -dictionary [lmap cell [get_cells -filter "ref_name == $block" *] { get_full_name $cell }]]
if {![llength $instances]} { stop "$top holds no instance of $block" }

proc read_parasitics {} {
  attempt "reading $::top_spef" { read_spef $::top_spef }
  foreach instance $::instances {
    attempt "reading $::block_spef into $instance" { read_spef -path $instance $::block_spef }
  }
}
read_parasitics

# Every driver with a load must be annotated, so that a SPEF left out or cut
# short fails here instead of timing wires as ideal.
set text [sta::redirect_string_begin; report_parasitic_annotation -report_unannotated; sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} { stop "report_parasitic_annotation could not be read" }
set bare {}
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  if {$pin eq ""} { stop "unannotated driver $name is not in the netlist" }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} continue
  lappend bare $name
}
verdict [expr {[llength $bare] == 0}] parasitics \
  "[llength $bare] loaded drivers without parasitics[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}]"
if {[llength $bare]} { exit 1 }

# Constraints of the mode, with the tree built
set_cmd_units -time ps -capacitance fF
set ::clock_tree_built 1
attempt "reading $sdc" { source $sdc }
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# A load set by the SDC after the parasitics is timed wrongly until they are read again
read_parasitics

# Slack over both levels, and at the tiles' own register inputs
proc in_tile {name} { expr {[lindex [split $name /] 0] in $::instances} }
set tile_inputs [lmap pin [all_registers -data_pins] { if {![in_tile [get_full_name $pin]]} continue; set pin }]
foreach {check side} {setup max hold min} {
  if {$check ni $checks} continue
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set path [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  set endpoint [get_full_name [[lindex $path 0] pin]]
  verdict [expr {$worst >= 0}] $check "worst slack [ps $worst] ps at $endpoint, total negative [ps $total] ps"
  report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded -digits 2 > $work/$check.rpt

  set inside Inf
  set inside_pin none
  foreach pin $tile_inputs {
    set slack [get_property $pin slack_$side]
    if {$slack < $inside} {
      set inside $slack
      set inside_pin [get_full_name $pin]
    }
  }
  puts "INFO $check inside tiles $label: worst slack [ps $inside] ps at $inside_pin,\
    over [llength $tile_inputs] register inputs"
}

# Clock arrival at every register and macro clock pin of clk. The late
# arrival is judged, as setup sees it, with its 5% derate.
set arrivals {}
set kinds {}
foreach pin [all_registers -clock clk -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival < -1e6} {
    verdict 0 insertion "[get_full_name $pin] has no arrival of clk"
    continue
  }
  dict set arrivals [get_full_name $pin] $arrival
  dict incr kinds [get_property [get_cells -of_objects $pin] ref_name]
}
if {![dict size $arrivals]} { stop "clk reaches no register" }
set ranked [lsort -real -stride 2 -index 1 $arrivals]
lassign [lrange $ranked 0 1] earliest_pin earliest
lassign [lrange $ranked end-1 end] latest_pin latest

set in_tiles 0
dict for {pin arrival} $arrivals { if {[in_tile $pin]} { incr in_tiles } }
set macros [dict filter $kinds script {cell count} { expr {![string match *_ASAP7_* $cell]} }]
puts "INFO clock pins $label: [dict size $arrivals], of which $in_tiles in tiles and\
  [join [lmap {cell count} $macros { list $count $cell }] { and }] macros"

verdict [expr {$latest <= $insertion_limit}] insertion \
  "[ps $latest] ps at $latest_pin, limit $insertion_limit ps"
verdict [expr {$latest - $earliest <= $skew_limit}] skew \
  "[ps [expr {$latest - $earliest}]] ps, from [ps $earliest] ps at $earliest_pin to [ps $latest] ps, limit $skew_limit ps"

# Each tile's share: the arrival at its clock pin and at its own registers
foreach instance $instances {
  set entry 0
  foreach pin [get_pins -of_objects [get_nets $instance/clk]] {
    set entry [expr {max($entry, [get_property $pin arrival_max_rise])}]
  }
  set own [dict filter $arrivals key $instance/*]
  set times [dict values $own]
  if {![llength $times]} {
    verdict 0 insertion "$instance has no register that clk reaches"
    continue
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts "INFO tile $instance $label: [ps $entry] ps at its clock pin, registers [ps $low] to [ps $high] ps\
    ([ps [expr {$high - $entry}]] ps inside)"
}

exit [expr {$failures > 0}]
