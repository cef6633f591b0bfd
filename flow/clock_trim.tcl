# Trim of the core clock's groups on the routed database (flow/clock_top.tcl
# builds them): each group's root cell and the delay buffers in front of it
# take another threshold flavour, which has the same footprint and pins, so
# that no wire changes. Register groups and tiles go to the median of the
# register groups' mean arrivals, the SRAM groups to that less the lead.
# The tree is balanced at the slow corner; groups whose delay is mostly wire
# then come late at the fast corner, where hold is judged, so the trim can aim
# at either corner: side max reads the slow corner's late arrivals, side min
# the fast corner's early ones. Sourced by the stages once the wires are read.

set db [ord::get_db]
source [file join [file dirname [info script]] clock_report.tcl]

# Threshold flavours of a cell, its own first
proc flavours {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base own]} {
    return [list $master]
  }
  set found [list $master]
  foreach flavour {R L SL} {
    if {$flavour ne $own && [$::db findMaster $base$flavour] ne "NULL"} {
      lappend found $base$flavour
    }
  }
  return $found
}

# A group's root cell and its output pin, and the delay buffers in front of it
proc group_cells {group} {
  set block [ord::get_db_block]
  if {[llength $group] == 2} {
    set root [$block findInst [lindex $group 1]]
    set input CLK
    set output GCLK
  } else {
    set root [$block findInst clock_$group]
    set input A
    set output Y
  }
  if {$root eq "NULL"} {
    return {}
  }
  set cells [list $root]
  set net [[$root findITerm $input] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clock_pad_* [[$driver getInst] getName]]} {
      break
    }
    lappend cells [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  list $cells "[$root getName]/$output"
}

# A swap of flavour; the tree's cells are held from other changes, not this
proc swap_flavour {inst master} {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $inst swapMaster [$::db findMaster $master]
  $inst setDoNotTouch $held
}

proc root_arrival {pin} {
  get_property [get_pins $pin] arrival_${::trim_side}_rise
}

proc trim_clock_groups {lead report {side max}} {
  set ::trim_side $side
  set channel [open $report w]
  set means [tap_means $side]
  set registers {}
  dict for {group mean} $means {
    if {![string match *_macros_* $group]} {
      lappend registers $mean
    }
  }
  set registers [lsort -real $registers]
  set target [lindex $registers [expr {[llength $registers] / 2}]]
  puts $channel [format "target %.1f ps for register groups and tiles, %.1f ps for SRAM groups (arrivals %s)" \
    $target [expr {$target - $lead}] [expr {$side eq "min" ? "early at the fast corner" : "late at the slow corner"}]]
  set swaps 0
  dict for {group mean} $means {
    set want [expr {[string match *_macros_* $group] ? $target - $lead : $target}]
    lassign [group_cells $group] cells root
    if {![llength $cells]} {
      continue
    }
    # The shift of the root's arrival that each other flavour of each cell
    # gives, measured one swap at a time
    set base [root_arrival $root]
    set options {}
    foreach inst $cells {
      set own [[$inst getMaster] getName]
      foreach flavour [lrange [flavours $own] 1 end] {
        swap_flavour $inst $flavour
        lappend options [list $inst $flavour [expr {[root_arrival $root] - $base}]]
        swap_flavour $inst $own
      }
    }
    # One flavour a cell, nearest the aim, taken step by step
    set need [expr {$want - $mean}]
    set chosen [dict create]
    set moved 0.0
    while 1 {
      set best ""
      set best_error [expr {abs($need - $moved)}]
      foreach option $options {
        lassign $option inst flavour shift
        set before [expr {[dict exists $chosen $inst] ? [lindex [dict get $chosen $inst] 1] : 0.0}]
        set error [expr {abs($need - ($moved - $before + $shift))}]
        if {$error < $best_error - 0.5} {
          set best $option
          set best_error $error
        }
      }
      if {$best eq ""} {
        break
      }
      lassign $best inst flavour shift
      set before [expr {[dict exists $chosen $inst] ? [lindex [dict get $chosen $inst] 1] : 0.0}]
      set moved [expr {$moved - $before + $shift}]
      dict set chosen $inst [list $flavour $shift]
    }
    dict for {inst choice} $chosen {
      swap_flavour $inst [lindex $choice 0]
      incr swaps
    }
    puts $channel [format "%-72s %7.1f -> aim %7.1f, moved %+6.1f by %d swaps" $group $mean $want $moved \
      [dict size $chosen]]
  }
  puts $channel "swaps: $swaps"
  close $channel
  return $swaps
}
