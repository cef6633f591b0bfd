# Hook sourced by every layout stage after its inputs are read. Under
# --no-guess, laypnr ends a run with the checks that check_run names, and
# fails it when one of them fails.

# Scan inputs are open from the swap until the stitch, and cells are cut off
# from the rails between the global and the detailed placement, so those
# stages leave out timed endpoints and the grid.
set stage_checks {
  floorplan {clocked timed}
  pdn {clocked timed power_grid}
  scan_swap {clocked power_grid}
  place_global {clocked}
  scan_stitch {clocked timed}
  place_detail {clocked timed power_grid placement}
}
check_run [dict get $stage_checks $env(STAGE)]
