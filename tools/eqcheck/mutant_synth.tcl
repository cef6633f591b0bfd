# Synthesis of a mutated copy of one unit for its equivalence check, run as:
# gatesyn tools/eqcheck/mutant_synth.tcl; settings come from tools/eqcheck.mk

set_thread_count $env(SYNTH_THREADS)
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# Registers as written, so that the checker pairs all but the mutated ones by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs rst_n

read_rtl -top $env(SYNTH_TOP) {*}$env(SYNTH_RTL)
synthesize -stages $env(SYNTH_OUT)/stages
write_netlist $env(SYNTH_OUT)/mutant.v
