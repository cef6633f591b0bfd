# Placed or routed level from its DEF, and the verdict lines shared by the checks

set failures 0
set checks 0

proc verdict {passed name figures} {
  incr ::checks
  if {$passed} {
    puts "PASS $name: $figures"
  } else {
    incr ::failures
    puts "FAIL $name: $figures"
  }
}

# A missing input ends the run at once, since no figure can stand in for it
proc missing {what} {
  puts "FAIL input: $what"
  puts "$::env(LEVEL): input missing"
  exit 1
}

proc finish {title} {
  if {$::failures} {
    puts "$::env(LEVEL): $title: $::failures of $::checks checks failed"
    exit 1
  }
  puts "$::env(LEVEL): $title: all $::checks checks passed"
  exit 0
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

foreach name {LEVEL PLATFORM_DIR DEF} {
  if {![info exists env($name)] || $env($name) eq ""} {
    missing "setting $name is not given"
  }
}
if {![info exists env(MACRO_LEFS)]} {
  set env(MACRO_LEFS) ""
}

set platform $env(PLATFORM_DIR)
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach file [concat $lefs $env(MACRO_LEFS) [list $env(DEF)]] {
  if {![file isfile $file]} {
    missing "no file $file"
  }
}

foreach lef [concat $lefs $env(MACRO_LEFS)] {
  read_lef $lef
}
if {[catch {read_def $env(DEF)} message]} {
  missing "$env(DEF) not read: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  missing "$env(DEF) holds no design"
}
if {[$block getName] ne $env(LEVEL)} {
  missing "$env(DEF) holds [$block getName], not $env(LEVEL)"
}
if {[llength [$block getInsts]] == 0 || [llength [$block getBTerms]] == 0 || [llength [$block getRows]] == 0} {
  missing "$env(DEF) lacks components, pins or rows"
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    missing "$env(DEF) has unplaced component [$inst getName]"
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Standard cells, taps included, against blocks (macros and hardened levels).
# Fillers and decaps of a routed layout are neither: they carry no logic and
# would fill the core to 100%, so they are only counted.
set cells {}
set blocks {}
set spacers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend blocks $inst
  } elseif {[$master getType] eq "CORE_SPACER"} {
    incr spacers
  } else {
    lappend cells $inst
  }
}

proc area {box} {
  expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

set cell_area 0.0
foreach inst $cells {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set block_area 0.0
foreach inst $blocks {
  set block_area [expr {$block_area + [area [$inst getBBox]]}]
}
set utilization [expr {100.0 * $cell_area / ([area $core] - $block_area)}]
