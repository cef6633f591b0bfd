# Hook of the functional ECO stage on a routed level, sourced after its inputs
# are read: laypnr ends the run with the checks of a routed stage. It keeps
# apart from tools/pnr_stage.tcl, which every stage of the release hashes.

check_run -allow STA-1556
check_run {clocked timed power_grid placement routed}

# Hold repair to the margin at the ends that miss it alone, as in the release
set ::tool_hold_repair_options {-hold_missed_only}
