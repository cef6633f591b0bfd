# Column rasterizer, top level: sign-off configuration
include = ["signoff/rasterizer_common.toml"]

# Revision B's power targets at the workload; both rest on the SRAM's
# typical-only view, so they are estimates
[[goal]]
figure = "power_mw"
max = 80.0

[[goal]]
figure = "leakage_power_mw"
max = 2.63

# Power over the power virus's steady part: from the first batch's hist_tlast
# (13,309.7 ns), when the second batch is read and drained, to the last beat of
# the third batch (18,293.5 ns), which is written meanwhile. make power-window
# checks the window against the run.
[power]
from_ns = 13400
to_ns = 18200
