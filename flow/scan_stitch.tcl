# Scan stitch: chains by location on the first global placement, then pins
# and cells settle again around the new connections

source [file join [file dirname [info script]] read.tcl]

set block [ord::get_db_block]

# Chains of the hardened blocks, from their own stitch: block master, chain
# index, length
set block_chains {}
foreach {master listing} $env(BLOCK_SCAN_CHAINS) {
  set channel [open $listing]
  foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) \S+ \S+ (\d+)} $line -> index length]} {
      dict set block_chains $master $index $length
    } elseif {[regexp {^  (\S+)} $line -> flop]} {
      dict lappend block_flops $master,$index $flop
    }
  }
  close $channel
}

# An element of a chain is a scan flop, or one chain of a block instance
proc element_place {element} {
  lassign $element kind inst pin
  if {$kind eq "flop"} {
    lassign [$inst getLocation] x y
  } else {
    lassign [[$inst findITerm $pin] getAvgXY] found x y
  }
  list $x $y
}

# A net that drives nothing any more goes, with the cells that drove only it
# and, in turn, their own inputs: the ties and buffers behind the RTL's
# constant scan outputs and block scan inputs
proc remove_dangling {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  if {[llength [$net getBTerms]] || [$net isSpecial]} {
    return
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dangling $input
    }
  }
}

# Clock group of a chain element, as the top's clock tree will drive it
# (flow/clock_top.tcl): the clock gate that drives a flop, or else the tap of
# its column and region (spine above the SRAMs, halves A and B of their band);
# a block's chain is a group of its own. Levels without SRAMs or tiles have one
# region and column.
set core [$block getCoreArea]
set core_y0 [$core yMin]
set sram_top $core_y0
set tile_centers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  set box [$inst getBBox]
  if {[string match fakeram* [$master getName]]} {
    set sram_top [expr {max($sram_top, [$box yMax])}]
  } else {
    lappend tile_centers [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set tile_centers [lsort -integer -unique $tile_centers]
set column_bounds [lmap left [lrange $tile_centers 0 end-1] right [lrange $tile_centers 1 end] {
  expr {($left + $right) / 2}
}]
set band_y [expr {($core_y0 + $sram_top) / 2}]
proc clock_group {element} {
  lassign $element kind inst
  if {$kind ne "flop"} {
    return "block [$inst getName]"
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return "gate [[$driver getInst] getName]"
  }
  lassign [$inst getLocation] x y
  set column 0
  foreach bound $::column_bounds {
    if {$x > $bound} {
      incr column
    }
  }
  set region [expr {$y >= $::sram_top ? "spine" : ($y >= $::band_y ? "half_b" : "half_a")}]
  return "free $column $region"
}

set chain_base 0
set listing [open $build/scan_chains.txt w]
puts $listing "# chain, scan input, scan output, length, inversions; then the flops from input to output"
foreach {clock chains} $env(SCAN_CHAINS) {

  # Scan flops of this clock come from the swap; blocks bring their chains
  set elements {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend elements [list flop $inst SI QN 1]
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $block_chains $master]} {
      continue
    }
    set clocks [get_property [get_pins [$inst getName]/clk] clocks]
    if {$clock ni [lmap found $clocks {get_name $found}]} {
      continue
    }
    dict for {index length} [dict get $block_chains $master] {
      lappend elements [list block $inst "scan_in\[$index\]" "scan_out\[$index\]" $length]
    }
  }

  # Chains cover the die in strips by x. Block chains are dealt out first,
  # evenly and in order; the scan flops then fill each chain up to an equal
  # share, in order too, so that the chains balance.
  set placed [lsort -integer -index 0 [lmap element $elements {concat [element_place $element] [list $element]}]]
  set segments {}
  set flops {}
  set total 0
  foreach item $placed {
    set weight [lindex $item 2 4]
    incr total $weight
    if {$weight > 1} {
      lappend segments $item
    } else {
      lappend flops $item
    }
  }
  set share [expr {double($total) / $chains}]
  set dealt {}
  set wanted {}
  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * [llength $segments] / $chains}]
    set last [expr {($k + 1) * [llength $segments] / $chains - 1}]
    set run [lrange $segments $first $last]
    set weight 0
    foreach item $run {
      incr weight [lindex $item 2 4]
    }
    lappend dealt $run
    lappend wanted [expr {max(0.0, $share - $weight)}]
  }
  set scale [expr {[llength $flops] / max(1.0, [tcl::mathop::+ 0.0 {*}$wanted])}]
  set runs {}
  set taken 0
  set owed 0.0
  for {set k 0} {$k < $chains} {incr k} {
    set owed [expr {$owed + [lindex $wanted $k] * $scale}]
    set count [expr {$k == $chains - 1 ? [llength $flops] - $taken : int(round($owed)) - $taken}]
    lappend runs [concat [lindex $dealt $k] [lrange $flops $taken [expr {$taken + $count - 1}]]]
    incr taken $count
  }

  for {set k 0} {$k < $chains} {incr k} {
    set chain [expr {$chain_base + $k}]
    set run [lsort -integer -index 0 [lindex $runs $k]]

    # Up the west half of the run and back down the east half, so that both
    # ends lie at the south end of its strip
    set half [expr {[llength $run] / 2}]
    set west [lsort -integer -index 1 [lrange $run 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $run $half end]]
    set members [lmap item [concat $west $east] {lindex $item 2}]

    # Where a level asks (SCAN_BY_CLOCK_GROUP), the chain then takes the flops
    # of one clock group after another, in the order in which the groups first
    # come along that path, so that it passes between taps once a group and not
    # at every other flop (runs/top-24.rst)
    if {[info exists env(SCAN_BY_CLOCK_GROUP)] && $env(SCAN_BY_CLOCK_GROUP) eq "1"} {
    set order {}
    set grouped [dict create]
    foreach element $members {
      set key [clock_group $element]
      if {![dict exists $grouped $key]} {
        lappend order $key
      }
      dict lappend grouped $key $element
    }
    set members [concat {*}[lmap key $order {dict get $grouped $key}]]
    }

    # Connect each element's scan input to the previous output. SDFH has only
    # QN, so every flop inverts.
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set previous [$scan_in getNet]
    set names {}
    foreach element $members {
      lassign $element kind inst input output
      set input_pin [$inst findITerm $input]
      set tied [$input_pin getNet]
      if {$tied ne "NULL"} {
        $input_pin disconnect
        remove_dangling $tied
      }
      $input_pin connect $previous
      set output_pin [$inst findITerm $output]
      set previous [$output_pin getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain_${chain}_[llength $names]"]
        $output_pin connect $previous
      }
      if {$kind eq "flop"} {
        lappend names [$inst getName]
      } else {
        regexp {\[(\d+)\]} $input -> index
        set prefix [$inst getName]
        foreach flop [dict get $block_flops [[$inst getMaster] getName],$index] {
          lappend names $prefix/$flop
        }
      }
    }

    # The RTL ties scan_out low: drop that driver and hang the port on the
    # chain's last output
    set tied [$scan_out getNet]
    $scan_out disconnect
    remove_dangling $tied
    $scan_out connect $previous

    set length [llength $names]
    puts $listing "chain $chain [$scan_in getName] [$scan_out getName] $length $length"
    foreach name $names {
      puts $listing "  [string map {\\ {}} $name]"
    }
    puts "scan chain $chain ($clock): $length flops"
  }
  incr chain_base $chains
}
close $listing

check_constraints

# Pins follow the chains' ends, cells settle around the new nets
place_pins -hor_layers $env(PIN_LAYERS_HORIZONTAL) -ver_layers $env(PIN_LAYERS_VERTICAL) \
  -corner_avoidance $env(CORE_MARGIN)
global_placement -incremental -routability_driven -density $env(PLACE_DENSITY)
global_connect

write_db $build/6_stitch.odb
write_verilog $build/6_stitch.v
