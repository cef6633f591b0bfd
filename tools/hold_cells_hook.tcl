# Sourced by scripts/hold_cells.tcl: the script only reports, so laypnr's end
# checks are off for it
check_run {}
