# Top arrangement, south to north: the buffer band of sixteen SRAMs in two
# rows of eight, the spine, and two rows of four tiles whose south edges face
# the buffer. Sets die_area, core_area and macro_places for the floorplan.

set db [ord::get_db]
set settings $env(ARRANGEMENT)
set margin $env(CORE_MARGIN)

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Across, on the step of sites and M5 tracks, so that tile pins stay on the
# top's tracks; up, on the step of rows and M4 tracks, for the SRAM pins
proc snap_x {value} {
  expr {round($value / 0.432) * 0.432}
}
proc snap_y {value} {
  expr {round($value / 2.16) * 2.16}
}

# Tiles only keep to pairs of rows, and a channel never grows past its setting
proc floor_rows {value} {
  expr {floor($value / 0.54 + 1e-6) * 0.54}
}

set tile [$db findMaster histogram_tile]
set tile_width [microns [$tile getWidth]]
set tile_height [microns [$tile getHeight]]
set sram [$db findMaster fakeram7_256x256]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]

set tile_channel [dict get $settings tile_channel]
set sram_channel [dict get $settings sram_channel]

# Tile columns, with the channel between them; the west space holds the
# clock trunk and the acquisition logic beside its pins
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  lappend column_x [snap_x [expr {$margin + [dict get $settings west] + $column * ($tile_width + $tile_channel)}]]
}
set core_width [snap_x [expr {[lindex $column_x 3] + $tile_width + [dict get $settings east] - $margin}]]

# Rows, south to north
set row_a [snap_y [expr {$margin + [dict get $settings south]}]]
set row_b [snap_y [expr {$row_a + $sram_height + [dict get $settings sram_row_gap]}]]
set spine [expr {$row_b + $sram_height}]
set tile_row_0 [snap_y [expr {$spine + [dict get $settings spine]}]]
set tile_row_1 [expr {$tile_row_0 + $tile_height + [floor_rows $tile_channel]}]
set core_height [expr {ceil(($tile_row_1 + $tile_height + [dict get $settings north] - $margin) / 0.27) * 0.27}]

set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set die_area [list 0 0 $die_width $die_height]
set core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

set macro_places {}

# Tile t sits in column t mod 4, u_tile_0 to u_tile_3 next to the spine
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $tile} {
    continue
  }
  regexp {u_tile_(\d+)} [$inst getName] -> index
  set y [expr {$index < 4 ? $tile_row_0 : $tile_row_1}]
  lappend macro_places [$inst getName] [lindex $column_x [expr {$index % 4}]] $y R0
}

# SRAM index h*8+m is macro m of half h: half A in the south row, half B in
# the north row, macro m in column m. Macros 2k and 2k+1 stand under the
# middle of tile column k and face each other across their pin channel, 2k
# mirrored so that its pins, on the west edge of the unmirrored cell, turn
# east. None is ever rotated.
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] ne $sram} {
    continue
  }
  regexp {gen_macro\\?\[(\d+)\\?\]} [$inst getName] -> index
  set half [expr {$index / 8}]
  set macro [expr {$index % 8}]
  set pair [expr {$macro / 2}]
  set middle [expr {[lindex $column_x $pair] + $tile_width / 2}]
  if {$macro % 2 == 0} {
    set x [snap_x [expr {$middle - $sram_channel / 2.0 - $sram_width}]]
    set orientation MY
  } else {
    set x [snap_x [expr {$middle + $sram_channel / 2.0}]]
    set orientation R0
  }
  lappend macro_places [$inst getName] $x [expr {$half == 0 ? $row_a : $row_b}] $orientation
}

puts [format "arrangement: die %.3f x %.3f um, spine from %.2f um, tile rows at %.2f and %.2f um" \
  $die_width $die_height $spine $tile_row_0 $tile_row_1]
