# Floorplan: outline from the netlist's area or the macros' arrangement,
# rows, tracks, macros, taps and pins

source [file join [file dirname [info script]] read.tcl]
check_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set margin $env(CORE_MARGIN)
set row_height 0.27
set tap_distance 25

if {$env(ARRANGEMENT) ne ""} {
  source [file join [file dirname [info script]] macro_arrangement.tcl]
} else {

  # Cell area once the scan swap has turned each flop into its SDFH twin
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([123])_(ASAP7_75t_\w+)$} [$master getName] -> size flavour]} {
      set master [$db findMaster SDFHx${size}_$flavour]
    }
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
  }

  # Core for the target utilization, taps included, inside an outline of the
  # given height over width. A tap stands about every 25 um along each row,
  # and one at each row end.
  set aspect $env(CORE_ASPECT)
  set utilization $env(CORE_UTILIZATION)
  set tap_area [expr {0.108 * $row_height}]
  set core_area [expr {$cell_area / $utilization}]
  set core_height [expr {sqrt($core_area * $aspect)}]
  for {set pass 0} {$pass < 20} {incr pass} {
    set core_width [expr {($core_height + 2 * $margin) / $aspect - 2 * $margin}]
    set rows [expr {ceil($core_height / $row_height)}]
    set taps [expr {$rows * (ceil($core_width / $tap_distance) + 1)}]
    set core_area [expr {($cell_area + $taps * $tap_area) / $utilization}]
    set core_height [expr {$core_area / $core_width}]
  }

  # Whole rows up, and across on the 0.432 um step of sites and M5 tracks
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set core_width [expr {ceil($core_area / $core_height / 0.432) * 0.432}]
  set die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]]
  set core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  set macro_places {}
  puts [format "cell area %.1f um2 after scan swap, core %.3f x %.3f um" $cell_area $core_width $core_height]
}

initialize_floorplan -site asap7sc7p5t -die_area $die_area -core_area $core_area
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)

foreach {name x y orientation} $macro_places {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# Every macro placed inside the core, unrotated, and clear of the others
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set illegal 0
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced] || [$inst getOrient] ni {R0 MY}
      || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro [$inst getName] is unplaced, rotated or outside the core"
    incr illegal
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro [$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
}
if {$illegal} {
  error "$illegal illegal macro placements"
}

# Taps and row ends
tapcell -distance $tap_distance \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $env(MACRO_HALO) \
  -halo_width_y $env(MACRO_HALO)

# Pins: each group on its edge, the clock pinned at the southwest corner
foreach {edge patterns} $env(PIN_EDGES) {
  set names [lsort -unique [lmap port [get_ports $patterns] {get_name $port}]]
  set_io_pin_constraint -region $edge:* -pin_names $names
}
lassign $env(CLOCK_PIN) clock_port clock_edge clock_layer
set clock_offset [expr {$margin + 0.5}]
if {$clock_edge eq "bottom"} {
  set clock_location [list $clock_offset 0]
} else {
  set clock_location [list 0 $clock_offset]
}
place_pin -pin_name $clock_port -layer $clock_layer -location $clock_location -force_to_die_boundary
place_pins -hor_layers $env(PIN_LAYERS_HORIZONTAL) -ver_layers $env(PIN_LAYERS_VERTICAL) \
  -corner_avoidance $margin

write_db $build/2_floorplan.odb
