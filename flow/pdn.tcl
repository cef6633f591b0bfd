# Power grid: M1/M2 rails under the rows and straps above them. At the top,
# M8 and M9 follow the bump checkerboard, and the macros and tiles join the
# grid through their own supply pins.

source [file join [file dirname [info script]] read.tcl]
check_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins $env(GRID_PIN_LAYERS)
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $env(GRID_STRAPS) {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Tile straps: VDD and VSS pairs at a fraction of the tile pitch, with a pair
# centred on the middle of every tile, found from the placed tiles
if {[info exists env(GRID_TILE_STRAPS)] && $env(GRID_TILE_STRAPS) ne ""} {
  lassign $env(GRID_TILE_STRAPS) tile_master layer width spacing divisions
  set columns {}
  set tile_width 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
      lappend columns [lindex [$inst getLocation] 0]
      set tile_width [[$inst getMaster] getWidth]
    }
  }
  set columns [lsort -integer -unique $columns]
  if {[llength $columns] < 2} {
    error "tile straps: fewer than two columns of $tile_master"
  }
  set tile_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set strap_pitch [expr {double($tile_pitch) / $divisions / $dbu}]
  set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set middle [expr {([lindex $columns 0] + $tile_width / 2.0) / $dbu - $core_x}]
  set offset [expr {fmod($middle - ($width + $spacing) / 2.0, $strap_pitch)}]
  puts [format "tile straps on %s: pitch %.3f um (tile pitch %.3f / %d), offset %.3f um" \
    $layer $strap_pitch [expr {double($tile_pitch) / $dbu}] $divisions $offset]
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $strap_pitch -offset $offset
}

# Bump straps: M9 and M8 carry VDD and VSS pairs at a pitch that divides the
# bump pitch, so every 16 um pad covers straps of both rails, whichever its
# net. A pad's rail feeds its own straps, and the mesh spreads the current
# towards the tiles. Bump centres sit at half a pitch from the die's lower
# left corner, the pair centred on them.
if {[llength $env(BUMP_GRID)]} {
  lassign $env(BUMP_GRID) bump_pitch strap_width strap_pitch
  set core [$block getCoreArea]
  set core_x [expr {double([$core xMin]) / $dbu}]
  set core_y [expr {double([$core yMin]) / $dbu}]
  set separation [expr {$strap_pitch / 2.0}]
  set spacing [expr {$separation - $strap_width}]
  set first [expr {fmod($bump_pitch / 2.0 - $separation / 2.0, $strap_pitch)}]
  add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $spacing -pitch $strap_pitch \
    -offset [expr {$first - $core_x}] -starts_with POWER
  add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $spacing -pitch $strap_pitch \
    -offset [expr {$first - $core_y}] -starts_with POWER
}

# Layer pairs to connect, each with its cut pitch or 0 for the default
proc connect_layers {grid connects} {
  foreach {lower upper cut_pitch} $connects {
    if {$cut_pitch > 0} {
      add_pdn_connect -grid $grid -layers [list $lower $upper] -cut_pitch [list $cut_pitch $cut_pitch]
    } else {
      add_pdn_connect -grid $grid -layers [list $lower $upper]
    }
  }
}
connect_layers core $env(GRID_CONNECTS)

# Macros: master, halo, then the layer pairs that join its pins to the grid
foreach {master halo connects} $env(MACRO_GRIDS) {
  define_pdn_grid -name $master -macro -cells $master -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
  connect_layers $master $connects
}

pdngen

# Every supply pin on its net, every net a connected grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

write_db $build/3_pdn.odb
