# Synthesis of one level with gatesyn, run as: gatesyn tools/synth.tcl
# Settings come from the environment, set by tools/tools.mk.

set top $env(SYNTH_TOP)
set out $env(SYNTH_OUT)
set_thread_count $env(SYNTH_THREADS)

# Slow corner libraries, macros last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Flops without a scan twin, latches, and the scan flops themselves: the
# scan swap after the floorplan turns every DFFHQN into an SDFH.
set_dont_use $env(SYNTH_DONT_USE)

# Registers stay as written, so the scan chains, the sign-off register check
# and the equivalence check all see the RTL's flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Synchronizers and the test access port stay modules, so the scan swap can
# leave their flops out
if {[llength $env(SYNTH_KEEP)]} {
  set_keep_hierarchy $env(SYNTH_KEEP)
}

set_reset_inputs $env(SYNTH_RESETS)
set boxes {}
foreach box $env(SYNTH_BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top -unit_per_file {*}$boxes {*}$env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# The stages are kept for the equivalence check, which takes them as hints
synthesize -effort $env(SYNTH_EFFORT) -stages $out/stages

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/1_synth.v
