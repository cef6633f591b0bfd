# Column rasterizer, top level: power and IR drop during the memory self-test,
# with all 16 SRAMs accessed in every cycle and the tiles at their own
# workload's power. Each SRAM counts its view's power plus the limits' 1.25 mW.
include = ["signoff/rasterizer_common.toml"]

# The first self-test's march runs from 945.4 to 5,769.9 ns of the run (make
# power-window), so this window lies wholly inside it. Its done is read at
# 6,245.7 ns, after the macros have been handed back.
[power]
workload = "test=self_test"
from_ns = 1000
to_ns = 5700
