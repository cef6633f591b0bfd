# Synthesis as the flow runs it, keeping each stage as hints for eqcheck.
# The netlist comes out byte for byte the same as the flow's 1_synth.v.

rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(SYNTH_OUT)/stages
}

source [file join [file dirname [info script]] .. synth.tcl]
