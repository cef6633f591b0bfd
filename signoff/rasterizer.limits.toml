# Column rasterizer, top level: specification limits.
kind = "block"
kit = "asap7"

# Ceiling: twice the top's own estimate of 12,000 cells (tiles are hardened).
cells = 24000

[limits]
# 3% per rail at 1.25 times power-virus power is 2.4% at the workload's power,
# shared between the levels: 2.0% from the bumps (this level), 0.4% inside a tile.
ir_drop_pct = 2.0

[routing]
# Tiles own M1 to M6; the top routes signals up to M7; M8 and M9 carry supply only.
top_layer = "M7"

[power]
# Targets are at the slow corner (SS, 0.63 V, 100 C).
corner = "SS"
# An SRAM is 4 mW accessed and 0.2 mW idle. Its view gives 2.79 mW at SS for a
# macro accessed in every cycle, so 1.25 mW is added to reach 4.04 mW. An idle,
# clock-gated macro then counts about 1.35 mW against 0.2 mW, which errs on the
# safe side, since one figure is added to every instance.
macro_mw.fakeram7_256x256 = 1.25

[timing]
# Longest bound on a clock-domain crossing or an asynchronous input,
# a little under one core period.
max_delay_ns = 0.9

# Scan shift: every clock at 100 MHz.
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Core clock, 1.0625 GHz.
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.9412
uncertainty_ns = [0.008, 0.030]

# Acquisition clock, 781.25 MHz, asynchronous to the core clock.
[[timing.clock]]
name = "acq_clk"
modes = ["func", "mbist"]
period_ns = 1.28
uncertainty_ns = [0.008, 0.030]

# Test access port clock.
[[timing.clock]]
name = "jtag_tck"
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Acquisition stream from the adjacent decimator.
[[timing.port]]
name = "acq_t*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.51]
output_ns = [0.0, 0.51]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Histogram stream to the display memory controller across the die.
[[timing.port]]
name = "hist_t*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Throughput: one batch of 256 waveforms in 8,192 core cycles (8.5 Gsample/s).
[[goal]]
figure = "bench_batch_cycles"
max = 8192

# Outline at RTL freeze: the die that 58% tile utilization gave (159,487 um2),
# within 2%.
[[goal]]
figure = "die_area_um2"
min = 156300
max = 162700
