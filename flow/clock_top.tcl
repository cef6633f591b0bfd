# Core clock of the top: trunk, balanced tree and taps placed by this script,
# the tree builder below the taps

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::dbu}
}

proc center {box} {
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Floorplan from the placed macros
set tiles {}
set sram_top 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "histogram_tile"} {
    lappend tiles $inst
  } elseif {$master eq "fakeram7_256x256"} {
    set sram_top [expr {max($sram_top, [microns [[$inst getBBox] yMax]])}]
  }
}
set tile_row_y [lsort -real -unique [lmap tile $tiles {microns [[$tile getBBox] yMin]}]]
set tile_column_x [lsort -real -unique [lmap tile $tiles {microns [[$tile getBBox] xMin]}]]
set tile_width [microns [[[lindex $tiles 0] getMaster] getWidth]]
set column_centers [lmap x $tile_column_x {expr {$x + $tile_width / 2}}]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set spine_y [expr {($sram_top + [lindex $tile_row_y 0]) / 2}]
set band_y [expr {($core_y0 + $sram_top) / 2}]
set west_x [expr {($core_x0 + [lindex $tile_column_x 0]) / 2}]
set middle_x [expr {([lindex $column_centers 0] + [lindex $column_centers end]) / 2}]
puts [format "clock tree: spine at %.2f um, band middle at %.2f um, west margin at %.2f um, middle at %.2f um" \
  $spine_y $band_y $west_x $middle_x]

# Double width and spacing on every net of the trunk and the tree above the taps
create_ndr -name clock_trunk -width *2 -spacing *2

# A tree buffer on the site grid near (x, y), driven by the given net; returns
# its output net
set site_width 0.054
set row_height 0.27
proc tree_buffer {name master x y input} {
  set x [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
  set row [expr {int(round(($y - $::core_y0) / $::row_height))}]
  set y [expr {$::core_y0 + $row * $::row_height}]
  set orientation [expr {$row % 2 ? "MX" : "R0"}]
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setOrient $orientation
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $::block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  lappend ::tree_nets $output
  lappend ::tree_buffers $inst
  return $output
}
set tree_nets {}
set tree_buffers {}

source [file join [file dirname [info script]] clock_report.tcl]

# Sinks of the core clock before the tree: registers, clock gates and tiles
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
puts "clock tree: [llength $sinks] sinks on [$clock_net getName]"

# Trunk: north in the west margin, then east along the spine, with buffers
# no further apart than the trunk step. The wire is cheap next to a stage on
# M6 and M7 at double width, so the stages are few and long.
set trunk_buffer $env(CLOCK_TRUNK_BUFFER)
set node_buffer $env(CLOCK_NODE_BUFFER)
set tap_buffer $env(CLOCK_TAP_BUFFER)
set trunk_step $env(CLOCK_TRUNK_STEP)
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set trunk_points [list $west_x $pin_y]
set north_steps [expr {int(ceil(($spine_y - $pin_y) / $trunk_step))}]
for {set step 1} {$step <= $north_steps} {incr step} {
  lappend trunk_points $west_x [expr {$pin_y + ($spine_y - $pin_y) * $step / $north_steps}]
}
set east_steps [expr {int(ceil(($middle_x - $west_x) / $trunk_step))}]
for {set step 1} {$step <= $east_steps} {incr step} {
  lappend trunk_points [expr {$west_x + ($middle_x - $west_x) * $step / $east_steps}] $spine_y
}
set net $clock_net
set index 0
foreach {x y} $trunk_points {
  set net [tree_buffer clock_trunk_$index $trunk_buffer $x $y $net]
  incr index
}
set middle_net $net

# Balanced tree: the middle feeds a node between each pair of tile columns,
# and each of those the node of its two columns
set half_nets {}
foreach {first second} {0 1 2 3} side {west east} {
  set x [expr {([lindex $column_centers $first] + [lindex $column_centers $second]) / 2}]
  lappend half_nets [tree_buffer clock_${side}_node $node_buffer $x $spine_y $middle_net]
}
set column_nets {}
foreach column {0 1 2 3} {
  set x [lindex $column_centers $column]
  lappend column_nets [tree_buffer clock_column_$column $node_buffer $x $spine_y \
    [lindex $half_nets [expr {$column / 2}]]]
}

# Each column node drives the clock pins of its two tiles, which are early by
# the tiles' own tree, through a buffer in the spine below each tile's pin
# (the second row's wire runs over the first row on M7), and the taps of its
# regions: the spine, and half A and half B of the buffer band. A region has a
# tap for its registers, below which the tree builder works, and one that
# drives its clock gates directly, since the trees behind the gates take about
# the stages of the registers' tree. The band's register taps hang from a node
# in the band's middle, one stage later than its gate taps. The SRAMs' own
# gates drive nothing but the macro and get taps of their own, which are
# balanced to clock the SRAMs a set lead before the registers, since every
# macro input needs about 50 ps of hold. They hang from the column node like
# the gate taps, one stage ahead of the band's node, or they come too late for
# that lead.
#
# The buffers of one column would stack up around its node, a hot spot of
# the supply under the tiles, so the taps stand apart by kind and the tiles'
# buffers by row, a set spread from the node.
set spread $env(CLOCK_SPREAD)
foreach tile $tiles {
  set pin [$tile findITerm clk]
  lassign [center [$pin getBBox]] x y
  set column [lsearch -real $tile_column_x [microns [[$tile getBBox] xMin]]]
  set row [lsearch -real $tile_row_y [microns [[$tile getBBox] yMin]]]
  set x [expr {$x + ($row ? $spread : -$spread) / 2.0}]
  set name clock_tile_[regsub -all {\W} [$tile getName] {}]
  set net [tree_buffer $name $tap_buffer $x [expr {[lindex $tile_row_y 0] - 3}] [lindex $column_nets $column]]
  $pin disconnect
  $pin connect $net
}
set taps {}
foreach column {0 1 2 3} {
  set x [lindex $column_centers $column]
  set column_net [lindex $column_nets $column]
  set band_net [tree_buffer clock_band_$column $node_buffer $x $band_y $column_net]
  foreach region {spine half_a half_b} y [list $spine_y [expr {($core_y0 + $band_y) / 2}] \
    [expr {($band_y + $sram_top) / 2}]] {
    foreach kind {registers gates macros} offset {-1 1 2} {
      set source [expr {$region ne "spine" && $kind eq "registers" ? $band_net : $column_net}]
      dict set taps ${region}_${kind}_$column \
        [tree_buffer clock_${region}_${kind}_$column $tap_buffer [expr {$x + $offset * $spread}] $y $source]
    }
  }
}

# Every other sink goes to the taps of its column: the spine above the band,
# half A or half B within it
set boundaries [lmap left [lrange $column_centers 0 end-1] right [lrange $column_centers 1 end] {
  expr {($left + $right) / 2}
}]
set counts [dict create]
foreach sink $sinks {
  set inst [$sink getInst]
  set master [[$inst getMaster] getName]
  if {$master eq "histogram_tile"} {
    continue
  }
  lassign [$inst getLocation] x y
  set x [microns $x]
  set y [microns $y]
  set column 0
  foreach boundary $boundaries {
    if {$x > $boundary} {
      incr column
    }
  }
  if {$y >= $sram_top} {
    set region spine
  } elseif {$y >= $band_y} {
    set region half_b
  } else {
    set region half_a
  }
  set kind registers
  if {[string match ICG* $master]} {
    set kind gates
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[[[$load getInst] getMaster] isBlock]} {
        set kind macros
      }
    }
  }
  set tap ${region}_${kind}_$column
  $sink disconnect
  $sink connect [dict get $taps $tap]
  dict incr counts $tap
}
dict for {tap net} $taps {
  if {![dict exists $counts $tap]} {
    set inst [[$net getFirstOutput] getInst]
    set tree_buffers [lsearch -all -inline -not -exact $tree_buffers $inst]
    set tree_nets [lsearch -all -inline -not -exact $tree_nets $net]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set taps [dict remove $taps $tap]
    puts "clock tree: tap $tap has no sinks and is left out"
  } else {
    puts "clock tree: tap $tap drives [dict get $counts $tap] sinks"
  }
}

# Tree buffers go to the nearest legal sites and stay there from then on
detailed_placement
foreach inst $tree_buffers {
  $inst setPlacementStatus FIRM
  set_dont_touch [$inst getName]
}
foreach net $tree_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# The tree builder works below the taps, and below every clock gate, whose
# nets it leaves alone unless they are named. The acquisition and test clocks
# get whole trees of their own.
set build_nets {}
dict for {tap net} $taps {
  if {[string match *_registers_* $tap]} {
    lappend build_nets [$net getName]
  }
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend build_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
foreach port {acq_clk jtag_tck} {
  lappend build_nets [[[$block findBTerm $port] getNet] getName]
}
clock_tree_synthesis -clk_nets $build_nets -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_slew $env(CLOCK_MAX_SLEW) -max_skew $env(CLOCK_MAX_SKEW)

# Groups that come early get delay buffers in front of their tap buffer or
# clock gate, one a round, until their mean arrival is within half a buffer
# of the latest group's as built, or of that less the lead for the SRAMs. The
# tiles count with the middle of their own tree. If the latest group is a
# clock gate whose tree came out deep, well behind every other group, the
# gate first skips its tap and hangs from the column node, one stage earlier.
#
# Arrivals are read on global routes: on placement estimates the groups in
# the SRAM band came out 17 to 42 ps later once routed and those in the spine
# 3 to 10 ps, which undid the balance (runs/top-22.rst). Each round takes the
# coarse delay buffer or the fine one, whichever leaves the group nearer its
# aim, so that the groups end within a quarter of the coarse step.
lassign $env(CLOCK_PAD_BUFFER) pad_coarse pad_fine
set pad_delays [dict create $pad_coarse 30.0]
if {$pad_fine ne ""} {
  dict set pad_delays $pad_fine 15.0
}
set macro_lead $env(CLOCK_MACRO_LEAD)
set pads {}
set pad_counts [dict create]
proc clock_parasitics {} {
  global_route
  estimate_parasitics -global_routing
}
clock_parasitics
set ranked {}
dict for {group mean} [tap_means] {
  if {![string match *_macros_* $group]} {
    lappend ranked [list $mean $group]
  }
}
lassign [lsort -real -decreasing -index 0 $ranked] latest next
lassign $latest mean group
if {[llength $group] == 2 && $mean - [lindex $next 0] > [dict get $pad_delays $pad_coarse] / 2} {
  set gate [$block findInst [lindex $group 1]]
  set tap [$block findInst clock_[lindex $group 0]]
  set input [$gate findITerm CLK]
  $input disconnect
  $input connect [[$tap findITerm A] getNet]
  puts [format "clock tree: %s (%.1f ps) moved to its column node" [lindex $group 1] $mean]
}
clock_parasitics
set target 0.0
dict for {group mean} [tap_means] {
  if {![string match *_macros_* $group]} {
    set target [expr {max($target, $mean)}]
  }
}
puts [format "clock tree: groups balanced to a mean arrival of %.1f ps" $target]
for {set round 0} {$round < 10} {incr round} {
  set added 0
  dict for {group mean} [tap_means] {
    set wanted [expr {[string match *_macros_* $group] ? $target - $macro_lead : $target}]
    set deficit [expr {$wanted - $mean}]
    set master ""
    set best [expr {abs($deficit)}]
    dict for {candidate delay} $pad_delays {
      if {abs($deficit - $delay) < $best} {
        set best [expr {abs($deficit - $delay)}]
        set master $candidate
      }
    }
    if {$master eq ""} {
      continue
    }
    if {[llength $group] == 2} {
      set inst [$block findInst [lindex $group 1]]
      set input [$inst findITerm CLK]
    } else {
      set inst [$block findInst clock_$group]
      set input [$inst findITerm A]
    }
    set source [$input getNet]
    lassign [$inst getLocation] x y
    dict incr pad_counts $group
    set step [expr {round([dict get $pad_counts $group] * $spread / 4.0 * $dbu)}]
    set name clock_pad_[llength $pads]
    set pad [odb::dbInst_create $block [$db findMaster $master] $name]
    $pad setLocation $x [expr {$y - $step}]
    $pad setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $input disconnect
    [$pad findITerm A] connect $source
    [$pad findITerm Y] connect $net
    $input connect $net
    $inst setDoNotTouch $held
    lappend pads $pad
    incr added
  }
  if {!$added} {
    break
  }
  detailed_placement
  clock_parasitics
  foreach master [dict keys $pad_delays] {
    set delays {}
    foreach pad $pads {
      if {[[$pad getMaster] getName] eq $master} {
        lappend delays [expr {[get_property [get_pins [$pad getName]/Y] arrival_max_rise]
          - [get_property [get_pins [$pad getName]/A] arrival_max_rise]}]
      }
    }
    if {[llength $delays]} {
      dict set pad_delays $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
    }
  }
}
foreach pad $pads {
  $pad setPlacementStatus FIRM
  set_dont_touch [$pad getName]
}
dict for {master delay} $pad_delays {
  set count [llength [lmap pad $pads {expr {[[$pad getMaster] getName] eq $master ? $pad : [continue]}}]]
  puts [format "clock tree: %d delay buffers %s of about %.1f ps in front of early groups" $count $master $delay]
}
