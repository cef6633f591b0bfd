# Placed levels with one floorplan fault each, for the self-test of scripts/check_floorplan.tcl

set platform $env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

# Redraw a port as one square pin at x, y on a layer
proc move_port {name layer x y} {
  set bterm [$::block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  set half 42
  odb::dbBox_create $bpin [$::tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
    [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus PLACED
}

switch $env(FAULT) {
  clock_east {
    move_port clk M5 [expr {[$die xMax] - 2000}] [$die yMin]
  }
  pin_north {
    move_port column_valid M5 [expr {[$die xMax] / 2}] [$die yMax]
  }
  supply_low {
    move_port VDD M5 [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]
  }
  outline_square {
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + [$die dx] * 3 / 5}]]
  }
  core_trimmed {
    set rows [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [$block getRows]]
    foreach row [lrange $rows end-[expr {[llength $rows] / 6}] end] {
      odb::dbRow_destroy $row
    }
  }
  halves_swapped {
    set south [$block findInst {u_corner_buffer.gen_macro\[0\].u_sram.u_ram}]
    set north [$block findInst {u_corner_buffer.gen_macro\[8\].u_sram.u_ram}]
    set south_origin [$south getLocation]
    set north_origin [$north getLocation]
    foreach inst [list $south $north] origin [list $north_origin $south_origin] {
      $inst setPlacementStatus PLACED
      $inst setLocation {*}$origin
    }
  }
  macro_unmirrored {
    set inst [$block findInst {u_corner_buffer.gen_macro\[2\].u_sram.u_ram}]
    set origin [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation {*}$origin
  }
  tile_channel {
    set inst [$block findInst u_tile_1]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + 3 * $dbu}] $y
  }
  halo_intruder {
    set macro [$block findInst {u_corner_buffer.gen_macro\[1\].u_sram.u_ram}]
    foreach inst [$block getInsts] {
      if {[string match INVx* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[[$macro getBBox] xMax] + $dbu}] [[$macro getBBox] yMin]
        break
      }
    }
  }
  clock_north {
    move_port clk M4 [$die xMin] [expr {[$die yMin] + 100 * $dbu}]
  }
  hist_west {
    move_port hist_tlast M4 [$die xMin] [expr {[$die yMax] / 2}]
  }
  default {
    error "unknown fault $env(FAULT)"
  }
}

write_def $env(OUT)
