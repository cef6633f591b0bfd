# Histogram tile: hardened once and placed eight times at the top

histogram_tile_RTL := rtl/rasterizer_pkg.sv rtl/clock_gate.sv rtl/histogram_tile.sv
histogram_tile_SDC := constraints/histogram_tile_func.sdc
histogram_tile_SDC_DEPS := constraints/histogram_tile_common.sdc
histogram_tile_RESETS := rst_n
histogram_tile_BLACKBOXES :=
histogram_tile_MACRO_LEFS :=
histogram_tile_MACRO_LIBS :=
histogram_tile_SYNTH_MACRO_LIBS :=

# Slow corner libraries; repair may take SLVT, up to 32% of cells
histogram_tile_VTS := RVT LVT SLVT

# Floorplan: 58% of the core, outline 1:2 (height over width)
histogram_tile_CORE_UTILIZATION := 0.58
histogram_tile_CORE_ASPECT := 0.5
histogram_tile_CORE_MARGIN := 1.08
histogram_tile_ARRANGEMENT :=
histogram_tile_MACRO_HALO := 0

# Every pin on the south edge facing the buffer, the clock at its west end
histogram_tile_PIN_EDGES := bottom *
histogram_tile_CLOCK_PIN := clk bottom M5
histogram_tile_PIN_LAYERS_HORIZONTAL := M4
histogram_tile_PIN_LAYERS_VERTICAL := M5

# Signals on M2 to M6 over the cells' M1 pins; M7 and above belong to the top
histogram_tile_SIGNAL_LAYERS := M2-M6
histogram_tile_CLOCK_LAYERS := M2-M6

# Grid: M5 and M6 straps (layer width spacing pitch offset), supply pins on M6.
# M5 pairs every 2.7 um: at 5.4 um the drain's clock gates, which the placer
# puts in one band across the middle of the smaller tile, dropped VSS by 0.43%
# against the 0.4% limit (runs/power-1.rst).
histogram_tile_GRID_STRAPS := M5 0.12 0.072 2.7 0.3 M6 0.288 0.096 5.4 0.513
histogram_tile_GRID_PIN_LAYERS := M6
histogram_tile_GRID_CONNECTS := M1 M2 0 M2 M5 0 M5 M6 0
histogram_tile_BUMP_GRID :=
histogram_tile_MACRO_GRIDS :=

# Placement
histogram_tile_PLACE_DENSITY := 0.66

# Scan: chains per clock, and the chain lists of hardened blocks inside
histogram_tile_SCAN_CHAINS := clk 8
histogram_tile_BLOCK_SCAN_CHAINS :=
histogram_tile_SCAN_EXCLUDE :=

# Clock tree from the southwest pin in LVT buffers, the largest at the root.
# The slew aim keeps register clock pins under 60 ps at the typical corner.
histogram_tile_CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
histogram_tile_CLOCK_MAX_SLEW := 60
histogram_tile_CLOCK_MAX_SKEW := 20
histogram_tile_CLOCK_TRUNK :=

# Flat timing reads hold inside a tile 4 to 6 ps worse than the tile alone
histogram_tile_HOLD_MARGIN := 15

histogram_tile_FAST_MACRO_LIBS :=
histogram_tile_ROUTE_ADJUSTMENTS :=
histogram_tile_BLOCK_GDS :=
histogram_tile_GDS_BLACK_BOXES :=

# Threshold flavour swaps for leakage on the routed tile, as at the top
histogram_tile_SWAP_MODES := func constraints/histogram_tile_func.sdc shift constraints/histogram_tile_shift.sdc
histogram_tile_SWAP_SETUP_MARGIN := 48

# Views for the top, from the routed tile
histogram_tile_VIEW_SDC := constraints/histogram_tile_common.sdc
histogram_tile_VIEW_PERIOD := 941.176

# Trial synthesis of the tile at another BINS, from a copy of the package:
# make synth-tile-bins TILE_BINS=128 (results in build/bins_128/histogram_tile)
TILE_BINS ?= 128
.PHONY: synth-tile-bins
synth-tile-bins:
	@mkdir -p $(BUILD)/bins_$(TILE_BINS)_src
	@sed 's/localparam int BINS = [0-9]*;/localparam int BINS = $(TILE_BINS);/' rtl/rasterizer_pkg.sv \
	  > $(BUILD)/bins_$(TILE_BINS)_src/rasterizer_pkg.sv
	@grep -q 'localparam int BINS = $(TILE_BINS);' $(BUILD)/bins_$(TILE_BINS)_src/rasterizer_pkg.sv
	@$(MAKE) --no-print-directory synth-histogram_tile BUILD=$(BUILD)/bins_$(TILE_BINS) \
	  histogram_tile_RTL='$(BUILD)/bins_$(TILE_BINS)_src/rasterizer_pkg.sv rtl/clock_gate.sv rtl/histogram_tile.sv'
