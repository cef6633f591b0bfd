# Column rasterizer after ECO 1: power and IR drop during the memory self-test,
# with all 16 SRAMs accessed in every cycle and the tiles at their own
# workload's power. Each SRAM counts its view's power plus the limits' 1 mW.
include = ["signoff/rasterizer_eco1.toml"]

# The first self-test of the run ends at 6,245.7 ns and takes 5,120 cycles
# (4,819 ns), so this window lies wholly inside it.
[power]
workload = "test=self_test"
from_ns = 1500
to_ns = 6200
