# Column rasterizer top: 16 SRAM macros and eight placed histogram tiles

rasterizer_RTL := rtl/rasterizer_pkg.sv rtl/clock_gate.sv rtl/sync_bit.sv rtl/reset_sync.sv \
  rtl/sram_256x256.sv rtl/acq_input.sv rtl/async_fifo.sv rtl/reset_control.sv rtl/write_control.sv \
  rtl/corner_buffer.sv rtl/read_sequencer.sv rtl/broadcast.sv rtl/histogram_tile.sv \
  rtl/drain_merge.sv rtl/mbist.sv rtl/status_counters.sv rtl/jtag_tap.sv rtl/rasterizer.sv
rasterizer_SDC := constraints/rasterizer_func.sdc
rasterizer_SDC_DEPS := constraints/rasterizer_common.sdc
rasterizer_RESETS := rst_n acq_rst_n jtag_trst_n

# The tile is a hardened block here: a black box in synthesis, its abstract
# and slow view from the placed tile in layout
rasterizer_BLACKBOXES := histogram_tile
rasterizer_SYNTH_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib
rasterizer_MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(BUILD)/histogram_tile/histogram_tile.lef
rasterizer_MACRO_LIBS := $(LIB_DIR)/fakeram7_256x256.lib $(BUILD)/histogram_tile/histogram_tile_ss.lib
rasterizer_FAST_MACRO_LIBS := $(BUILD)/rasterizer/fakeram7_256x256_fast.lib $(BUILD)/histogram_tile/histogram_tile_ff.lib

# The SRAM has a typical view only, which serves both corners. A session reads
# a library name once, so the fast corner gets a renamed copy.
$(BUILD)/rasterizer/fakeram7_256x256_fast.lib: $(LIB_DIR)/fakeram7_256x256.lib
	@mkdir -p $(dir $@)
	@sed '1s/^library(fakeram7_256x256)/library(fakeram7_256x256_fast)/' $< > $@

# Slow corner libraries; repair may take SLVT, up to 32% of cells
rasterizer_VTS := RVT LVT SLVT

# Floorplan: die from the tile and SRAM arrangement (flow/macro_arrangement.tcl),
# spaces in um from the core edge, channels between tiles at most 10 um
rasterizer_CORE_MARGIN := 2.16
rasterizer_CORE_UTILIZATION :=
rasterizer_CORE_ASPECT :=
rasterizer_ARRANGEMENT := tile_channel 10 sram_channel 20 sram_row_gap 4 spine 40 \
  west 15 east 10 south 4 north 4
rasterizer_MACRO_HALO := 2

# Acquisition, test and clock pins west, the clock at the southwest corner;
# histogram pins east
rasterizer_PIN_EDGES := left {clk rst_n acq_* jtag_* scan_* test_mode} right {hist_*}
rasterizer_CLOCK_PIN := clk left M4
rasterizer_PIN_LAYERS_HORIZONTAL := M4 M6
rasterizer_PIN_LAYERS_VERTICAL := M5

# Signals up to M7, over the tiles on M7 only; M8 and M9 carry supply alone.
# Clock nets between tree buffers keep to M6 and M7.
rasterizer_SIGNAL_LAYERS := M2-M7
rasterizer_CLOCK_LAYERS := M6-M7

# Grid: M5 and M6 straps every 5.4 um where cells stand. M7 straps in VDD
# and VSS pairs 1.2 um apart at a twelfth of the tile pitch, with a pair on
# the middle of every tile, where the analysis feeds each of the tile's M6
# supply pins (tile master, layer, width, spacing, straps per tile pitch).
# M8 and M9 as a mesh of 2 um VDD and VSS pairs, eight to the 50 um bump pitch
# (bump pitch, strap width, pair pitch), supply pins on M9.
rasterizer_GRID_STRAPS := M5 0.12 0.072 5.4 0.3 M6 0.288 0.096 5.4 0.513
rasterizer_GRID_TILE_STRAPS := histogram_tile M7 0.544 0.656 12
rasterizer_BUMP_GRID := 50 2 6.25
rasterizer_GRID_PIN_LAYERS := M9
rasterizer_GRID_CONNECTS := M1 M2 0 M2 M5 0 M5 M6 0 M6 M7 0.078 M7 M8 0 M8 M9 0.114
rasterizer_MACRO_GRIDS := fakeram7_256x256 2 {M4 M5 0 M5 M6 0 M6 M7 0.078} histogram_tile 2 {M6 M7 0.078}

# Placement
rasterizer_PLACE_DENSITY := 0.6

# Clock: the core clock's trunk and tree (flow/clock_top.tcl), the tree
# builder below its taps and for the acquisition and test clocks. Trunk and
# nodes are SLVT, to reach the farthest tile pin within 300 ps.
rasterizer_CLOCK_TRUNK := flow/clock_top.tcl
rasterizer_CLOCK_TRUNK_STEP := 200
rasterizer_CLOCK_TRUNK_BUFFER := BUFx16f_ASAP7_75t_SL
rasterizer_CLOCK_NODE_BUFFER := BUFx16f_ASAP7_75t_SL
rasterizer_CLOCK_TAP_BUFFER := BUFx12f_ASAP7_75t_L
rasterizer_CLOCK_PAD_BUFFER := BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_SL
rasterizer_CLOCK_MACRO_LEAD := 60
# The tree is balanced, and the stage repaired, on global routes
rasterizer_CTS_WIRES := global_route
# Threshold flavour trim of the clock groups in these stages (flow/clock_trim.tcl),
# on the slow corner's late arrivals, the SRAM groups that lead before the rest
rasterizer_CLOCK_TRIM := cts eco
rasterizer_CLOCK_TRIM_SIDE := max
rasterizer_CLOCK_TRIM_LEAD := 60
# Taps of one column stand 6 um apart, and their delay buffers 1.5 um
rasterizer_CLOCK_SPREAD := 6
rasterizer_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
rasterizer_CLOCK_MAX_SLEW := 60
rasterizer_CLOCK_MAX_SKEW := 30

# Hold is repaired with a few ps in hand for extraction. SRAM inputs need about
# 50 ps of hold, which the repair reads from the macro's view; the SRAMs are
# clocked 60 ps ahead of the mean register arrival for it (CLOCK_MACRO_LEAD).
# The latest registers come about 26 ps after that mean, inside the tiles, so
# the skew over every register and SRAM clock pin is 85.5 ps against the
# 100 ps target (flat timing, runs/signoff-9.rst).
rasterizer_HOLD_MARGIN := 4
# Hold repair adds cells only where an end misses the margin: padding the ends
# that meet it took 3,500 of 7,900 hold cells at the tree (runs/top-22.rst)
rasterizer_HOLD_MISSED_ONLY := 1

# At FF the lead shrinks with the tree's delays while the SRAM's typical-only
# view keeps its hold, so every write data bit needs some delay. The delay
# cells give it in one cell where the smallest buffer took a chain.
rasterizer_HOLD_CELLS := HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R

# Threshold flavour swaps for leakage on the routed database, judged in every
# mode at the slow corner (flow/vt_swap.tcl). The margin is sign-off's setup
# target of 20 ps plus the 28 ps by which sign-off read endpoints worse than
# the router's own extraction (runs/power-1.rst). On OpenROAD's extraction,
# which the flow now takes (flow/extract.tcl), the flow's worst setup slack
# equals sign-off's within 0.2 ps in every mode (power-9); the margin stays,
# since 30 ps (power-10) left the top's leakage as it was (2.303 against
# 2.294 mW, nearly all of it in the SRAMs) and cost 19 ps of setup.
rasterizer_SWAP_MODES := func constraints/rasterizer_func.sdc shift constraints/rasterizer_shift.sdc \
  mbist constraints/rasterizer_mbist.sdc
rasterizer_SWAP_SETUP_MARGIN := 48
# The reset's 900 ps max delay runs through the tiles' rst_n pins to their
# registers, which the tile's view does not show: swaps on the reset tree
# took flat shift timing to -9.7 ps at a tile's advance_q (runs/power-1.rst)
rasterizer_SWAP_KEEP_PINS := histogram_tile/rst_n

# ECO on the routed database: hold at the SRAM inputs comes out a few ps short
# of the margin once the wires are extracted, so it is repaired again there.
# A margin of 3 ps left sign-off's hold at +8 ps when repair padded every end
# (run top-19), and at +0.2 ps once only the ends under the margin got cells
# (run top-28). Over all 18,194 hold endpoints of run top-30, sign-off's slack
# at FF was the flow's less 0.4 ps at the median, 2.1 ps at the 5th percentile
# and 7.6 ps at most, the clock paths into the SRAM band reading longer there.
# On the first layout of this revision the spread was 9.1 ps at most (make
# slack-spread, runs/power-1.rst), and a margin of 10 ps covered it. On
# OpenROAD's extraction the flow's worst hold slack was 0.6 ps above sign-off's
# (power-9), so 5 ps remain: sign-off then read hold at +5.2 ps (power-10).
# Setup is repaired to the swap's margin.
rasterizer_ECO_SETUP_MARGIN := 48
rasterizer_ECO_HOLD_MARGIN := 5
# and then again with the fast corner alone, as sign-off times hold: the port
# budgets' reference register differs with both corners loaded (runs/top-22.rst)
rasterizer_ECO_FAST_HOLD := 1
# That pass leaves alone the cells on paths with less setup slack than this
# (ps), in any mode once the swap has run: with 40, its hold cells took a
# swapped scan_out path from 50 to 33 ps (runs/power-1.rst)
rasterizer_ECO_SETUP_KEEP := 60

rasterizer_ROUTE_ADJUSTMENTS :=

# The tiles' GDS goes into the top's; the SRAMs stay black boxes
rasterizer_BLOCK_GDS := $(BUILD)/histogram_tile/final.gds
rasterizer_GDS_BLACK_BOXES := fakeram7_256x256

# Scan: 15 chains in clk through the top's flops and the tiles' chains, one
# in acq_clk; synchronizers and the test access port stay out
rasterizer_SCAN_CHAINS := clk 15 acq_clk 1
rasterizer_BLOCK_SCAN_CHAINS := histogram_tile $(BUILD)/histogram_tile/scan_chains.txt
rasterizer_SCAN_EXCLUDE := sync_bit reset_sync jtag_tap
# Each chain takes its flops clock group by clock group (flow/scan_stitch.tcl)
rasterizer_SCAN_BY_CLOCK_GROUP := 1
