# Libraries, constraints and the previous stage's design, for every stage

set platform $env(PLATFORM_DIR)
set build $env(BUILD_DIR)
set_thread_count $env(THREADS)

if {[string match *.odb $env(STAGE_INPUT)]} {
  read_db $env(STAGE_INPUT)
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $env(MACRO_LEFS) {
    read_lef $lef
  }
}

# Slow corner libraries, the macros' views last. From the clock tree on, the
# stages time the fast corner too, for hold; a stage that sets FAST_ONLY times
# the fast corner alone.
if {[info exists env(FAST_ONLY)] && $env(FAST_ONLY) eq "1"} {
  foreach lib $env(FAST_LIBS) {
    read_liberty $lib
  }
} elseif {[info exists env(FAST_LIBS)]} {
  define_corners slow fast
  foreach lib $env(LIBS) {
    read_liberty -corner slow $lib
  }
  foreach lib $env(FAST_LIBS) {
    read_liberty -corner fast $lib
  }
} else {
  foreach lib $env(LIBS) {
    read_liberty $lib
  }
}

if {![string match *.odb $env(STAGE_INPUT)]} {
  read_verilog $env(STAGE_INPUT)
  link_design -hier $env(LEVEL)
}

# Behind the clock tree, port budgets count from its mean arrival. The
# register nearest that mean is chosen as the SDC is read, so stages on
# extracted wires read it after the extraction, as sign-off does: read before,
# on estimated wires, the reference for hist_tready came 19 ps early
# (runs/power-1.rst).
set ::clock_tree_built [expr {[info exists env(FAST_LIBS)] && $env(STAGE) ne "cts"}]
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}
if {![info exists ::constraints_after_extraction]} {
  read_constraints
}
source $platform/setRC.tcl
source [file join [file dirname [info script]] extract.tcl]
set_dont_use $env(DONT_USE)
if {[string match *.odb $env(STAGE_INPUT)]} {
  set_routing_layers -signal $env(SIGNAL_LAYERS) -clock $env(CLOCK_LAYERS)
}

# A stage refuses to go on with a timing endpoint that no constraint reaches.
# Stages call it where every scan input is connected. Each gap is a line
# "Warning: There are N ..." followed by the objects.
proc check_constraints {} {
  set report $::build/check_setup.txt
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
    -unconstrained_endpoints -loops -generated_clocks > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp -line {^Warning: There (is|are) .*$} $text]} {
    puts $text
    error "constraints leave gaps, see $report"
  }
}

# Checks of the tool set's own for the end of the stage, and the options
# that its hold repair needs beyond OpenROAD's (tools/)
set ::tool_hold_repair_options {}
if {$env(STAGE_HOOK) ne ""} {
  source $env(STAGE_HOOK)
}

# Hold repair to a margin. Where a level sets HOLD_MISSED_ONLY, only the
# ends that miss the margin get cells, with the tool set's own options for it.
# Hold repair may take the delay cells where a level frees them, in place of
# chains of small buffers, and only hold repair: other repairs took them as
# weak buffers, 62 ps of a port path's setup in one case (runs/top-22.rst).
proc repair_hold {margin} {
  set options {}
  if {[info exists ::env(HOLD_MISSED_ONLY)] && $::env(HOLD_MISSED_ONLY) eq "1"} {
    set options $::tool_hold_repair_options
  }
  if {[info exists ::env(HOLD_CELLS)]} {
    unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }
  repair_timing -hold -hold_margin $margin {*}$options
  if {[info exists ::env(HOLD_CELLS)]} {
    set_dont_use [get_lib_cells $::env(HOLD_CELLS)]
  }
}
