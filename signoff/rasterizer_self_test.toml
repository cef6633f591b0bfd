# Column rasterizer, top level: power and IR drop during the memory self-test,
# with all 16 SRAMs accessed in every cycle and the tiles at their own
# workload's power. Each SRAM counts its view's power plus the limits' 1.25 mW.
include = ["signoff/rasterizer.toml"]

# The window comes from the run, which prints one inside its first self-test's
# march, under the names that signoff/rasterizer.toml reads
[power]
workload = "test=self_test"
