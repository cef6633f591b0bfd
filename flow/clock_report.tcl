# Clock arrival by group of sinks of the core clock's own tree
# (flow/clock_top.tcl), for its balancing and for the reports

# Nets of the trunk, the nodes and the taps; delay buffers' nets are not
proc tree_net {net} {
  set name [$net getName]
  expr {[regexp {^clock_.*_net$} $name] && ![string match clock_pad_* $name]}
}

# Clock arrival at the sinks of each tap, and at the tiles' clock pins. Each
# register or macro clock pin is traced up through the tree builder's buffers
# and the clock gates to the tap whose net it hangs from.
proc tap_of {pin} {
  set net [$pin getNet]
  set gate ""
  while {$net ne "NULL" && ![tree_net $net]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
      set gate $inst
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  if {$net eq "NULL"} {
    return ""
  }
  set tap [regsub {^clock_(.*)_net$} [$net getName] {\1}]
  if {$gate ne "" && ![regexp {_(registers|macros)_} $tap]} {
    return "$tap [$gate getName]"
  }
  return $tap
}

# A tile's clock pin stands for its registers, at the middle of the tree
# inside it
# The slow corner's late arrivals by default; with side min, the fast
# corner's early arrivals, which are the least over the corners
proc tap_arrivals {{side max}} {
  set arrivals [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical *] -filter "is_register_clock == 1"] {
    set iterm [sta::sta_to_db_pin $pin]
    set master [[$iterm getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      continue
    }
    set tap [tap_of $iterm]
    if {$tap eq ""} {
      continue
    }
    set arrival [get_property $pin arrival_${side}_rise]
    if {[$master isBlock] && [string match tile_* $tap]} {
      set slew [get_property $pin slew_${side}_rise]
      set arrival [expr {$arrival + ([block_tree_delay [$master getName] min $slew $side]
        + [block_tree_delay [$master getName] max $slew $side]) / 2}]
    }
    dict lappend arrivals $tap $arrival
  }
  return $arrivals
}

# Mean arrival of each group of sinks that a delay buffer can move: a
# register, macro or tile tap, or a clock gate on a gate tap
proc tap_means {{side max}} {
  set means [dict create]
  dict for {tap times} [tap_arrivals $side] {
    if {[regexp {_(registers|gates|macros)_|^tile_} $tap]} {
      dict set means $tap [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
  }
  return $means
}

# Clock tree delay inside a hardened block, from its timing view: the
# earliest or latest register (min or max) at the given slew on its clock pin,
# from the slow view, or the fast one for the fast corner's arrivals (min)
proc block_tree_delay {master side slew {corner max}} {
  set libs [expr {$corner eq "min" ? $::env(FAST_LIBS) : $::env(LIBS)}]
  foreach lib $libs {
    if {[string match ${master}_*.lib [file tail $lib]]} {
      set channel [open $lib]
      set text [read $channel]
      close $channel
      set at [string first "timing_type : ${side}_clock_tree_path;" $text]
      set at [string first "cell_rise(" $text $at]
      set template [string range $text [expr {$at + 10}] [expr {[string first ")" $text $at] - 1}]]
      set values [quoted_after $text [string first "values(" $text $at]]
      set index [quoted_after $text [string first "index_1(" $text [string first "lu_table_template($template)" $text]]]
      set index [split $index ,]
      set values [split $values ,]
      for {set k 1} {$k < [llength $index] - 1 && [lindex $index $k] < $slew} {incr k} {}
      set x0 [lindex $index [expr {$k - 1}]]
      set x1 [lindex $index $k]
      set y0 [lindex $values [expr {$k - 1}]]
      set y1 [lindex $values $k]
      return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
    }
  }
  error "no timing view of $master among the libraries"
}

# The text between the first pair of double quotes from a place on
proc quoted_after {text at} {
  set first [string first \" $text $at]
  string range $text [expr {$first + 1}] [expr {[string first \" $text [expr {$first + 1}]] - 1}]
}

# With side min, the fast corner's early arrivals
proc report_clock_taps {file {side max}} {
  set arrivals [tap_arrivals $side]
  set channel [open $file w]
  puts $channel [format "%-72s %6s %8s %8s %8s" group sinks earliest mean latest]
  set all {}
  foreach tap [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $tap]
    if {![string match tile_* $tap]} {
      lappend all {*}$times
    }
    puts $channel [format "%-72s %6d %8.1f %8.1f %8.1f" $tap [llength $times] \
      [tcl::mathfunc::min {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::max {*}$times]]
  }

  # A tile's registers: its pin's arrival and the tree inside, from its view
  foreach tile [get_cells -filter "ref_name == histogram_tile"] {
    set pin [get_pins [get_full_name $tile]/clk]
    set arrival [get_property $pin arrival_${side}_rise]
    set slew [get_property $pin slew_${side}_rise]
    set earliest [expr {$arrival + [block_tree_delay histogram_tile min $slew $side]}]
    set latest [expr {$arrival + [block_tree_delay histogram_tile max $slew $side]}]
    lappend all $earliest $latest
    set name [format "%s registers (pin %.1f ps, slew %.1f ps)" [get_full_name $tile] $arrival $slew]
    puts $channel [format "%-72s %6s %8.1f %8s %8.1f" $name - $earliest - $latest]
  }
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  puts $channel [format "\nevery register and macro clock pin, tiles' registers included:\ninsertion %.1f ps, skew %.1f ps (%s)" \
    $latest [expr {$latest - $earliest}] [expr {$side eq "min" ? "early arrivals at the fast corner" :
    "late arrivals; the tiles' earliest registers with the early derate"}]]
  close $channel
}
