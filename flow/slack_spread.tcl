# Setup slack at the slow corner (CORNER slow) or hold slack at the fast one
# (CORNER fast) of every endpoint of a routed level in every mode, one corner
# a session. PARASITICS is flow (the flow's extraction) or signoff (sign-off's
# SPEF of the corner, in SIGNOFF_DIR); scripts/slack_spread.py compares them.

set platform $env(PLATFORM_DIR)
set_thread_count $env(THREADS)

read_db $env(STAGE_INPUT)
set corner $env(CORNER)
set libs [expr {$corner eq "slow" ? $env(LIBS) : $env(FAST_LIBS)}]
foreach lib $libs {
  read_liberty $lib
}
source $platform/setRC.tcl

set out $env(SPREAD_OUT)
file mkdir [file dirname $out]
switch $env(PARASITICS) {
  flow {
    source [file join [file dirname [info script]] extract.tcl]
    extract_routed $out.$corner routed
  }
  signoff {
    read_spef -name routed $env(SIGNOFF_DIR)/parasitics/[expr {$corner eq "slow" ? "SS" : "FF"}].spef
  }
  default {
    error "PARASITICS is $env(PARASITICS): flow or signoff"
  }
}

set ::clock_tree_built 1
foreach {mode sdc} $env(SPREAD_MODES) {
  set_mode $mode
  define_scene ${corner}_$mode -mode $mode -liberty $libs -spef routed
  read_sdc -mode $mode $sdc
  set_propagated_clock [all_clocks]
}

foreach {mode sdc} $env(SPREAD_MODES) {
  if {$corner eq "slow"} {
    report_checks -scenes slow_$mode -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
      -format end -digits 2 > $out.$mode.setup.rpt
  } else {
    report_checks -scenes fast_$mode -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
      -format end -digits 2 > $out.$mode.hold.rpt
  }
}
