# Floorplan and scan targets of a placed or routed level, from its DEF, its chain listing and the flow's settings

source [file join [file dirname [info script]] read_layout.tcl]

foreach name {NETLIST SCAN_LISTING SIGNAL_LAYERS CLOCK_LAYERS PIN_LAYERS MACRO_HALO BLOCK_SCAN_CHAINS} {
  if {![info exists env($name)]} {
    missing "setting $name is not given"
  }
}
if {![string is double -strict $env(MACRO_HALO)]} {
  missing "MACRO_HALO is not a number: '$env(MACRO_HALO)'"
}
if {![dict exists {histogram_tile 1 rasterizer 1} $env(LEVEL)]} {
  missing "no targets for level $env(LEVEL)"
}
foreach file [list $env(NETLIST) $env(SCAN_LISTING)] {
  if {![file isfile $file]} {
    missing "no file $file"
  }
}

set tech [[ord::get_db] getTech]
set level $env(LEVEL)

proc layer_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    missing "no routing layer $name"
  }
  $layer getRoutingLevel
}

# Highest layer of settings such as "M2-M6" or "M4 M5"
proc top_layer {settings} {
  set highest 0
  foreach item $settings {
    foreach name [split $item -] {
      set highest [expr {max($highest, [layer_level $name])}]
    }
  }
  if {$highest == 0} {
    missing "empty layer setting"
  }
  return $highest
}

# Pin shapes of a port: a list of {layer xMin yMin xMax yMax}
proc pin_shapes {bterm} {
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $shapes
}

proc signal_ports {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports $bterm
    }
  }
  return $ports
}

# Which edges of the die a port touches
proc port_edges {bterm} {
  set edges {}
  foreach shape [pin_shapes $bterm] {
    lassign $shape layer x0 y0 x1 y1
    if {$y0 <= [$::die yMin]} { lappend edges south }
    if {$y1 >= [$::die yMax]} { lappend edges north }
    if {$x0 <= [$::die xMin]} { lappend edges west }
    if {$x1 >= [$::die xMax]} { lappend edges east }
  }
  lsort -unique $edges
}

# Ports matching a pattern that do not lie wholly on one edge, and on allowed layers
proc ports_on_edge {pattern edge layers} {
  set count 0
  set wrong {}
  foreach bterm [signal_ports] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    incr count
    set shapes [pin_shapes $bterm]
    set placed [expr {[llength $shapes] > 0 && [port_edges $bterm] eq $edge}]
    foreach shape $shapes {
      if {[lindex $shape 0] ni $layers} {
        set placed 0
      }
    }
    if {!$placed} {
      lappend wrong [$bterm getName]
    }
  }
  list $count $wrong
}

# The first few faults of a list, for a verdict line
proc detail {items {separator :}} {
  if {[llength $items] == 0} {
    return ""
  }
  if {[llength $items] > 4} {
    return "$separator [join [lrange $items 0 3] {, }] and [expr {[llength $items] - 4}] more"
  }
  return "$separator [join $items {, }]"
}

# Outline, pins and layers of the tile

if {$level eq "histogram_tile"} {
  set ratio [expr {double([$die dy]) / [$die dx]}]
  set deviation [expr {100.0 * abs($ratio / 0.5 - 1.0)}]
  verdict [expr {$deviation <= 1.0}] "outline" [format \
    "%.3f x %.3f um, height/width %.4f, %.2f%% from 1:2 (limit 1%%)" \
    [microns [$die dx]] [microns [$die dy]] $ratio $deviation]

  verdict [expr {abs($utilization - 58.0) <= 2.0}] "utilization" [format \
    "%.1f%% (%.1f um2 of cells and taps in %.1f um2 of core), target 58 +- 2 points" \
    $utilization $cell_area [area $core]]

  lassign [ports_on_edge * south {M5}] count wrong
  verdict [expr {$count > 0 && [llength $wrong] == 0}] "signal pins" \
    "$count ports, [llength $wrong] off the south edge or off M5[detail $wrong]"

  set clock [$block findBTerm clk]
  if {$clock eq "NULL" || [llength [pin_shapes $clock]] == 0} {
    verdict 0 "clock pin" "no clk pin"
  } else {
    set offset [microns [expr {[lindex [pin_shapes $clock] 0 1] - [$die xMin]}]]
    verdict [expr {[port_edges $clock] eq "south" && $offset <= 5.0}] "clock pin" [format \
      "clk on the %s edge, %.3f um from its west end (limit 5 um)" [join [port_edges $clock] /] $offset]
  }

  set supply_shapes 0
  set supply_wrong 0
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
      incr supply_wrong
      continue
    }
    foreach shape [pin_shapes $bterm] {
      incr supply_shapes
      if {[lindex $shape 0] ne "M6"} {
        incr supply_wrong
      }
    }
  }
  verdict [expr {$supply_shapes > 0 && $supply_wrong == 0}] "supply pins" \
    "$supply_shapes shapes of VDD and VSS, $supply_wrong off M6 or missing"

  set highest [top_layer [concat $env(SIGNAL_LAYERS) $env(CLOCK_LAYERS) $env(PIN_LAYERS)]]
  verdict [expr {$highest <= 6}] "routing layers" \
    "signal $env(SIGNAL_LAYERS), clock $env(CLOCK_LAYERS), pins $env(PIN_LAYERS): up to M$highest (limit M6)"
}

# Buffer band, tiles, pins and layers of the top

if {$level eq "rasterizer"} {
  set srams {}
  set tiles {}
  foreach inst $blocks {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x256"} {
      if {[regexp {gen_macro\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
        dict set srams $index $inst
      }
    } elseif {$master eq "histogram_tile"} {
      dict set tiles [$inst getName] $inst
    }
  }

  # Two rows of eight: macro m of half h (index 8h+m) in column m of row h, columns west to east
  set arrangement_faults {}
  set expected {}
  for {set index 0} {$index < 16} {incr index} {
    lappend expected $index
  }
  if {[lsort -integer [dict keys $srams]] ne $expected} {
    lappend arrangement_faults "macros found: [lsort -integer [dict keys $srams]]"
  }
  set row_y {}
  if {[llength $arrangement_faults] == 0} {
    foreach half {0 1} {
      set ys [lsort -unique [lmap m {0 1 2 3 4 5 6 7} {[[dict get $srams [expr {8 * $half + $m}]] getBBox] yMin}]]
      if {[llength $ys] != 1} {
        lappend arrangement_faults "half [string index AB $half] is not one row"
      }
      lappend row_y [lindex $ys 0]
      for {set m 1} {$m < 8} {incr m} {
        set west [[dict get $srams [expr {8 * $half + $m - 1}]] getBBox]
        set east [[dict get $srams [expr {8 * $half + $m}]] getBBox]
        if {[$east xMin] < [$west xMax]} {
          lappend arrangement_faults "macro $m of half [string index AB $half] is not east of macro [expr {$m - 1}]"
        }
      }
    }
    if {[lindex $row_y 0] >= [lindex $row_y 1]} {
      lappend arrangement_faults "half A is not the south row"
    }
    for {set m 0} {$m < 8} {incr m} {
      if {[[[dict get $srams $m] getBBox] xMin] != [[[dict get $srams [expr {8 + $m}]] getBBox] xMin]} {
        lappend arrangement_faults "macro $m of the two halves in different columns"
      }
    }
  }
  verdict [expr {[llength $arrangement_faults] == 0}] "macro rows" \
    "[dict size $srams] fakeram7_256x256, half A south and half B north, macro m in column m[detail $arrangement_faults ;]"

  set orientation_faults {}
  dict for {index inst} $srams {
    set wanted [expr {$index % 2 ? "R0" : "MY"}]
    if {[$inst getOrient] ne $wanted} {
      lappend orientation_faults "macro $index [$inst getOrient]"
    }
  }
  verdict [expr {[dict size $srams] == 16 && [llength $orientation_faults] == 0}] "macro orientation" \
    "even macros MY, odd macros R0, none rotated; [llength $orientation_faults] wrong[detail $orientation_faults]"

  # Pair 2k, 2k+1 faces one channel: the pins of each lie on its channel side
  set channels {}
  set channel_faults {}
  if {[dict size $srams] == 16} {
    foreach index [lsort -integer [dict keys $srams]] {
      if {$index % 2} {
        continue
      }
      set west [dict get $srams $index]
      set east [dict get $srams [expr {$index + 1}]]
      set width [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
      lappend channels $width
      if {$width < 18.0 || $width > 22.0} {
        lappend channel_faults [format "macros %d and %d %.2f um apart" $index [expr {$index + 1}] $width]
      }
      foreach {inst side} [list $west east $east west] {
        set sum 0.0
        set pins 0
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] in {POWER GROUND}} {
            continue
          }
          lassign [$iterm getAvgXY] found x y
          if {$found} {
            set sum [expr {$sum + $x}]
            incr pins
          }
        }
        set middle [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0}]
        if {$pins == 0 || ($side eq "east") != ($sum / $pins > $middle)} {
          lappend channel_faults "pins of [$inst getName] not on its $side side"
        }
      }
    }
  }
  if {[llength $channels]} {
    set channel_figures [format "%d channels of %.2f to %.2f um (target 20 +- 2 um)" \
      [llength $channels] [tcl::mathfunc::min {*}$channels] [tcl::mathfunc::max {*}$channels]]
  } else {
    set channel_figures "no macro pairs"
  }
  verdict [expr {[llength $channels] == 8 && [llength $channel_faults] == 0}] "pin channels" \
    "$channel_figures, pins facing the channel[detail $channel_faults ;]"

  # Keep-outs: the flow's halo around every block holds no standard cell
  set halo [expr {round($env(MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set intruders {}
  set cell_boxes {}
  foreach cell $cells {
    set cell_box [$cell getBBox]
    lappend cell_boxes [list [$cell_box xMin] [$cell_box yMin] [$cell_box xMax] [$cell_box yMax] [$cell getName]]
  }
  foreach inst $blocks {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach cell_box $cell_boxes {
      lassign $cell_box cell_x0 cell_y0 cell_x1 cell_y1 name
      if {$cell_x1 > $x0 && $cell_x0 < $x1 && $cell_y1 > $y0 && $cell_y0 < $y1} {
        lappend intruders "$name by [$inst getName]"
      }
    }
  }
  verdict [expr {$halo > 0 && [llength $intruders] == 0}] "keep-outs" \
    "halo $env(MACRO_HALO) um around [llength $blocks] blocks, [llength $intruders] cells inside[detail $intruders]"

  # Tiles: u_tile_0 to u_tile_7 unrotated in two rows of four, north of the buffer band
  set tile_faults {}
  set names [lsort [dict keys $tiles]]
  if {$names ne [lmap index {0 1 2 3 4 5 6 7} {string cat u_tile_ $index}]} {
    lappend tile_faults "instances[detail $names]"
  }
  set sram_top 0
  dict for {index inst} $srams {
    set sram_top [expr {max($sram_top, [[$inst getBBox] yMax])}]
  }
  set rows {}
  dict for {name inst} $tiles {
    if {[$inst getOrient] ne "R0"} {
      lappend tile_faults "$name [$inst getOrient]"
    }
    if {[[$inst getBBox] yMin] < $sram_top} {
      lappend tile_faults "$name not north of the buffer band"
    }
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  set row_keys [lsort -integer [dict keys $rows]]
  set across {}
  set between {}
  if {[llength $row_keys] != 2 || [lsort -unique [lmap key $row_keys {llength [dict get $rows $key]}]] ne "4"} {
    lappend tile_faults "rows at [lmap key $row_keys {format %.2f [microns $key]}] um"
  } else {
    set columns {}
    foreach key $row_keys {
      set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $key]]
      lappend columns [lmap inst $row {[$inst getBBox] xMin}]
      for {set k 1} {$k < 4} {incr k} {
        lappend across [microns [expr {[[[lindex $row $k] getBBox] xMin] - [[[lindex $row [expr {$k - 1}]] getBBox] xMax]}]]
      }
    }
    if {[lindex $columns 0] ne [lindex $columns 1]} {
      lappend tile_faults "the rows' columns differ"
    }
    set south [lindex [dict get $rows [lindex $row_keys 0]] 0]
    set north [lindex [dict get $rows [lindex $row_keys 1]] 0]
    lappend between [microns [expr {[[$north getBBox] yMin] - [[$south getBBox] yMax]}]]
  }
  set gaps [concat $across $between]
  foreach gap $gaps {
    if {$gap < 0.0 || $gap > 10.0} {
      lappend tile_faults [format "channel of %.2f um" $gap]
    }
  }
  verdict [expr {[dict size $tiles] == 8 && [llength $tile_faults] == 0}] "tile rows" \
    "[dict size $tiles] tiles, R0, two rows of four[detail $tile_faults ;]"
  if {[llength $gaps]} {
    verdict [expr {[tcl::mathfunc::max {*}$gaps] <= 10.0 && [tcl::mathfunc::min {*}$gaps] >= 0.0}] "tile channels" [format \
      "east-west %.2f to %.2f um, north-south %.2f um (limit 10 um)" [tcl::mathfunc::min {*}$across] \
      [tcl::mathfunc::max {*}$across] [lindex $between 0]]
  } else {
    verdict 0 "tile channels" "no two rows of four tiles to measure"
  }

  # Port sides
  lassign [ports_on_edge acq_* west {M1 M2 M3 M4 M5 M6 M7}] acq_count acq_wrong
  lassign [ports_on_edge hist_* east {M1 M2 M3 M4 M5 M6 M7}] hist_count hist_wrong
  set side_wrong [concat $acq_wrong $hist_wrong]
  verdict [expr {$acq_count > 0 && $hist_count > 0 && [llength $side_wrong] == 0}] "pin sides" \
    "$acq_count acq_* ports west, $hist_count hist_* ports east, [llength $side_wrong] elsewhere[detail $side_wrong]"

  set clock [$block findBTerm clk]
  if {$clock eq "NULL" || [llength [pin_shapes $clock]] == 0} {
    verdict 0 "clock pin" "no clk pin"
  } else {
    set offset [microns [expr {[lindex [pin_shapes $clock] 0 2] - [$die yMin]}]]
    verdict [expr {[port_edges $clock] eq "west" && $offset <= 20.0}] "clock pin" [format \
      "clk on the %s edge, %.3f um from the southwest corner (limit 20 um)" [join [port_edges $clock] /] $offset]
  }

  # M8 and M9 carry supply alone
  set highest [top_layer [concat $env(SIGNAL_LAYERS) $env(CLOCK_LAYERS) $env(PIN_LAYERS)]]
  set high_pins {}
  foreach bterm [signal_ports] {
    foreach shape [pin_shapes $bterm] {
      if {[layer_level [lindex $shape 0]] > 7} {
        lappend high_pins [$bterm getName]
      }
    }
  }
  verdict [expr {$highest <= 7 && [llength $high_pins] == 0}] "routing layers" \
    "signal $env(SIGNAL_LAYERS), clock $env(CLOCK_LAYERS), pins $env(PIN_LAYERS): up to M$highest (limit M7), [llength $high_pins] signal pins on M8 or M9"
}

# Scan chains

# Chain listing: header "chain INDEX IN OUT LENGTH INVERSIONS", then one flop a line
set chains {}
set channel [open $env(SCAN_LISTING)]
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {$line eq "" || [string match #* $line]} {
    continue
  }
  if {[regexp {^chain (\d+) (\S+) (\S+) (\d+) (\d+)$} $line -> index scan_in scan_out length inversions]} {
    lappend chains [dict create index $index in $scan_in out $scan_out length $length flops {}]
  } elseif {[regexp {^  (\S+)$} $line -> flop] && [llength $chains]} {
    set last [lindex $chains end]
    dict lappend last flops $flop
    lset chains end $last
  } else {
    close $channel
    missing "$env(SCAN_LISTING) line $number not understood: $line"
  }
}
close $channel
if {[llength $chains] == 0} {
  missing "$env(SCAN_LISTING) lists no chain"
}

# Module of every hierarchical instance in the netlist, by its path
set channel [open $env(NETLIST)]
set netlist [read $channel]
close $channel
set modules {}
foreach {all name} [regexp -all -inline -line {^module (\S+?)\s*\(} $netlist] {
  dict set modules $name {}
}
if {![dict exists $modules $level]} {
  missing "$env(NETLIST) has no module $level"
}
set current ""
foreach line [split $netlist \n] {
  if {[regexp {^module (\S+?)\s*\(} $line -> current]} {
    continue
  }
  if {[regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> type name] && [dict exists $modules $type]} {
    dict set modules $current $name $type
  }
}
unset netlist

proc module_path {path} {
  set module $::level
  set found {}
  foreach part [lrange [split $path /] 0 end-1] {
    if {![dict exists $::modules $module $part]} {
      return $found
    }
    set module [dict get $::modules $module $part]
    lappend found [regsub {\$\d+$} $module {}]
  }
  return $found
}

# Placed instances by their plain name, as the listing writes them
set by_name {}
foreach inst [concat $cells $blocks] {
  dict set by_name [string map {\\ {}} [$inst getName]] $inst
}

# Clock of a pin, back through buffers, inverters and clock gates to a port
set net_clock {}
proc clock_of {iterm} {
  set net [$iterm getNet]
  set seen 0
  while {$net ne "NULL" && [incr seen] < 64} {
    if {[dict exists $::net_clock [$net getName]]} {
      return [dict get $::net_clock [$net getName]]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return "undriven"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set next CLK
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set next A
    } else {
      return "through $master"
    }
    set net [[[$driver getInst] findITerm $next] getNet]
  }
  return "unknown"
}

proc flop_clock {inst} {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm clk]
  }
  if {$clock_pin eq "NULL"} {
    return "no clock pin"
  }
  set name [[$clock_pin getNet] getName]
  if {![dict exists $::net_clock $name]} {
    dict set ::net_clock $name [clock_of $clock_pin]
  }
  dict get $::net_clock $name
}

proc is_flop {inst} {
  regexp {^(DFF|SDF)} [[$inst getMaster] getName]
}

# Clock of the flop that drives a pin's net, through buffers and inverters, or ""
proc driving_flop_clock {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$net ne "NULL" && $step < 16} {incr step} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[is_flop $inst]} {
      return [flop_clock $inst]
    }
    if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The specification's targets: chains per clock, and the modules kept off the chains
set chain_targets [dict create histogram_tile {clk 8} rasterizer {clk 15 acq_clk 1}]
set excluded_modules {sync_bit reset_sync jtag_tap}
set synchronizer_modules {sync_bit reset_sync}
set chain_clocks {}
set missing_flops {}
set mixed {}
set excluded_on_chain {}
set synchronizer_ends {}
set listed {}
foreach chain $chains {
  set clocks {}
  set flops [dict get $chain flops]
  foreach flop $flops {
    dict incr listed $flop
    set parts [split $flop /]
    if {[dict exists $by_name $flop]} {
      set inst [dict get $by_name $flop]
      lappend clocks [flop_clock $inst]
      foreach module [module_path $flop] {
        if {$module in $excluded_modules} {
          lappend excluded_on_chain "$flop ($module)"
        }
      }
    } elseif {[llength $parts] > 1 && [dict exists $by_name [lindex $parts 0]]
              && [[[dict get $by_name [lindex $parts 0]] getMaster] isBlock]} {
      lappend clocks [flop_clock [dict get $by_name [lindex $parts 0]]]
    } else {
      lappend missing_flops $flop
    }
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1} {
    lappend mixed "chain [dict get $chain index]: [join $clocks {, }]"
  }
  lappend chain_clocks [lindex $clocks 0]

  # A chain must not end on a synchronizer's first stage: a flop fed from another clock, or a
  # synchronizer flop fed from anything but its own clock's flops (a reset pin, say)
  set last [lindex $flops end]
  if {[dict exists $by_name $last]} {
    set inst [dict get $by_name $last]
    set source [driving_flop_clock [$inst findITerm D]]
    set in_synchronizer 0
    foreach module [module_path $last] {
      if {$module in $synchronizer_modules} {
        set in_synchronizer 1
      }
    }
    if {($source ne "" || $in_synchronizer) && $source ne [flop_clock $inst]} {
      lappend synchronizer_ends "chain [dict get $chain index] ends on $last, fed from [expr {$source eq "" ? "outside its clock" : $source}]"
    }
  }
}

set miscounted {}
foreach chain $chains {
  if {[dict get $chain length] != [llength [dict get $chain flops]]} {
    lappend miscounted "chain [dict get $chain index] gives [dict get $chain length] and lists [llength [dict get $chain flops]]"
  }
}
verdict [expr {[llength $missing_flops] == 0 && [llength $miscounted] == 0}] "scan listing" \
  "[llength $chains] chains, [dict size $listed] flops, [llength $missing_flops] not in the placed design, [llength $miscounted] miscounted[detail [concat $missing_flops $miscounted]]"

set wanted [dict get $chain_targets $level]
set found_counts {}
foreach clock $chain_clocks {
  dict incr found_counts $clock
}
set count_faults [expr {[llength $mixed] > 0}]
dict for {clock count} $wanted {
  if {![dict exists $found_counts $clock] || [dict get $found_counts $clock] != $count} {
    set count_faults 1
  }
}
if {[dict size $found_counts] != [dict size $wanted]} {
  set count_faults 1
}
verdict [expr {!$count_faults}] "scan chains per clock" \
  "[join [lmap {clock count} $found_counts {string cat "$count in $clock"}] {, }] (target [join [lmap {clock count} $wanted {string cat "$count in $clock"}] {, }])[detail $mixed {; mixed clocks in}]"

# Balance within the clock that has several chains
set balance_faults {}
set balance_figures {}
dict for {clock count} $wanted {
  if {$count < 2} {
    continue
  }
  set lengths {}
  foreach chain $chains clock_found $chain_clocks {
    if {$clock_found eq $clock} {
      lappend lengths [dict get $chain length]
    }
  }
  if {[llength $lengths] < 2} {
    lappend balance_faults "$clock has [llength $lengths] chains"
    continue
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  lappend balance_figures [format "%s %d to %d flops, %.1f%% apart" $clock $shortest $longest $spread]
  if {$spread > 10.0} {
    lappend balance_faults $clock
  }
}
verdict [expr {[llength $balance_faults] == 0}] "scan balance" \
  "[join $balance_figures {; }] (limit 10%)[detail $balance_faults {; unbalanced:}]"

# Every flop outside the excluded modules is on exactly one chain
set repeated 0
dict for {flop count} $listed {
  if {$count > 1} {
    incr repeated
  }
}
set off_chain {}
set excluded_flops 0
foreach inst $cells {
  if {![is_flop $inst]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  set inside_excluded 0
  foreach module [module_path $name] {
    if {$module in $excluded_modules} {
      set inside_excluded 1
    }
  }
  if {$inside_excluded} {
    incr excluded_flops
  } elseif {![dict exists $listed $name]} {
    lappend off_chain $name
  }
}
# Each hardened block instance brings every flop of its own listing
set block_faults {}
foreach {master listing} $env(BLOCK_SCAN_CHAINS) {
  if {![file isfile $listing]} {
    missing "no file $listing"
  }
  set channel [open $listing]
  set block_flops [llength [regexp -all -inline -line {^  \S+$} [read $channel]]]
  close $channel
  foreach inst $blocks {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set prefix [string map {\\ {}} [$inst getName]]/
    set found 0
    foreach flop [dict keys $listed] {
      if {[string first $prefix $flop] == 0} {
        incr found
      }
    }
    if {$found != $block_flops} {
      lappend block_faults "$found of the $block_flops flops of [$inst getName]"
    }
  }
}

verdict [expr {[llength $off_chain] == 0 && $repeated == 0 && [llength $block_faults] == 0}] "scan coverage" \
  "[llength $off_chain] flops outside [join $excluded_modules {, }] left off the chains, $repeated listed twice, [llength $block_faults] blocks short; $excluded_flops flops in those modules[detail [concat $off_chain $block_faults]]"

verdict [expr {[llength $excluded_on_chain] == 0}] "scan exclusions" \
  "[llength $excluded_on_chain] flops of [join $excluded_modules {, }] on a chain[detail $excluded_on_chain]"

verdict [expr {[llength $synchronizer_ends] == 0}] "chain ends" \
  "[llength $chains] chain ends, [llength $synchronizer_ends] on a synchronizer's first stage[detail $synchronizer_ends]"

finish "floorplan and scan"
