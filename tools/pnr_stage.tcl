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
  cts {clocked timed power_grid placement}
  route {clocked timed power_grid placement routed}
  vt_swap {clocked timed power_grid placement routed}
  eco {clocked timed power_grid placement routed}
  eco_fast {clocked timed power_grid placement routed}
  finish {clocked timed power_grid placement routed}
}

# From the clock tree on, a stage loads a slow and a fast corner. The end
# checks then name no corner and read the first, the slow one, which laypnr
# reports as STA-1556; the stages report hold at the fast corner themselves.
if {[info exists env(FAST_LIBS)]} {
  check_run -allow STA-1556
}
check_run [dict get $stage_checks $env(STAGE)]

# Hold repair in laypnr pads ends that already meet the margin, for coupling
# and variation (RSZ-9495), up to 0.6% of the area: at the top that was 3,500
# of 7,900 hold cells at the clock tree stage. Where a level's margins are the
# aim (HOLD_MISSED_ONLY), its hold repairs take -hold_missed_only, which keeps
# nothing in hand at ends that meet the margin; flow/read.tcl passes it on.
set ::tool_hold_repair_options {-hold_missed_only}
