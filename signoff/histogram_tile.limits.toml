# Histogram tile, hardened once and placed eight times: specification limits.
kind = "block"
kit = "asap7"

# Ceiling: twice the estimate of 26,000 cells per tile.
cells = 52000

[limits]
# The tile's share of the 3% drop at 1.25 times power-virus power (2.4% at the
# workload's power): 0.4% from the tile's supply pins to its cells.
ir_drop_pct = 0.4

[routing]
# The tile routes on M1 to M6; M7 above it belongs to the top.
top_layer = "M6"

[power]
# Targets are at the slow corner (SS, 0.63 V, 100 C).
corner = "SS"

# Scan shift at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Core clock, 1.0625 GHz.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 58% utilization at 1:2 gave 103.248 x 51.840 um
# (5,352 um2), within 2%.
[[goal]]
figure = "die_area_um2"
min = 5245
max = 5460
