# Histogram tile: sign-off configuration
include = "signoff/histogram_tile.limits.toml"
design = "designs/histogram_tile.json"

# Revision B's power target at the workload (an estimate on typical views)
[[goal]]
figure = "power_mw"
max = 6.0

# Power over the power virus's steady part, the top's window: the tiles count
# in every cycle while the next batch is written (make power-window)
[power]
from_ns = 13400
to_ns = 18200

[files]
synth = "build/histogram_tile/1_synth.v"
def = "build/histogram_tile/final.def"
gds = "build/histogram_tile/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/histogram_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/histogram_tile_shift.sdc"]

# Tile data pins: the repeater registers of the top drive them, and the top's
# drain merge register takes drain_count. The top keeps 55% of the period for
# its wires and repeaters, the figure of constraints/histogram_tile_common.sdc.
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 55]
output_pct = [0, 55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"
