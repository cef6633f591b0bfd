# Threshold flavour share and utilization of a routed level

source [file join [file dirname [info script]] read_layout.tcl]

set slvt_limit 32.0

# Taps carry no logic and stay out of the count, which errs on the high side
set counts [dict create R 0 L 0 SL 0]
set taps 0
set unknown {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    incr taps
  } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
  } else {
    lappend unknown $master
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]

verdict [expr {[llength $unknown] == 0}] "cell flavours" \
  "[llength $unknown] cells of no known flavour[expr {[llength $unknown] ? ", first [lindex $unknown 0]" : ""}]"

if {$total == 0} {
  verdict 0 "slvt share" "no logic cells"
} else {
  set share [expr {100.0 * [dict get $counts SL] / $total}]
  verdict [expr {$share <= $slvt_limit}] "slvt share" [format \
    "%d of %d cells (%.1f%%), limit %.0f%%; RVT %d, LVT %d; %d taps and %d fillers not counted" \
    [dict get $counts SL] $total $share $slvt_limit [dict get $counts R] [dict get $counts L] $taps $spacers]
}

puts [format "INFO utilization: %.1f%% (%.1f um2 of cells and taps in %.1f um2 of core outside %d blocks), %.1f%% with the blocks" \
  $utilization $cell_area [expr {[area $core] - $block_area}] [llength $blocks] \
  [expr {100.0 * ($cell_area + $block_area) / [area $core]}]]

finish "threshold flavours"
