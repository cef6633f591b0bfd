# The project's own checks: floorplan and scan targets of the placed levels, after
# `make place`, threshold flavours of the routed levels, a four-state run and a
# scan shift run

-include tools/checks_tools.mk

CHECKS_BUILD := $(BUILD)/checks
CHECKS_THREADS ?= 4
CHECKS_LEVELS := histogram_tile rasterizer
CHECKS_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)
CHECKS_OPENROAD = openroad -exit -no_splash -threads $(CHECKS_THREADS)

# Verdict lines of a check's log
CHECKS_VERDICTS := grep -E '^(PASS|FAIL|INFO) |^[a-z_]+: .*(checks passed|checks failed|input missing)'

# Inputs and flow settings of level $(1), as the checks read them
checks_settings = LEVEL=$(1) PLATFORM_DIR='$(CHECKS_PLATFORM)' DEF='$(BUILD)/$(1)/7_place.def' \
  MACRO_LEFS='$($(1)_MACRO_LEFS)' NETLIST='$(BUILD)/$(1)/1_synth.v' \
  SCAN_LISTING='$(BUILD)/$(1)/scan_chains.txt' SIGNAL_LAYERS='$($(1)_SIGNAL_LAYERS)' \
  CLOCK_LAYERS='$($(1)_CLOCK_LAYERS)' \
  PIN_LAYERS='$($(1)_PIN_LAYERS_HORIZONTAL) $($(1)_PIN_LAYERS_VERTICAL)' \
  MACRO_HALO='$($(1)_MACRO_HALO)' BLOCK_SCAN_CHAINS='$($(1)_BLOCK_SCAN_CHAINS)'

# Floorplan and scan checks of level $(1) on its placed layout, and its
# threshold flavours on the routed one, since the limit is a share of every
# logic cell, clock tree and repair buffers included
define checks_level
.PHONY: checks-$(1) checks-vt-$(1)
checks-$(1):
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@$(call checks_settings,$(1)) $(CHECKS_OPENROAD) scripts/check_floorplan.tcl \
	  > $(CHECKS_BUILD)/$(1)/check_floorplan.log 2>&1; \
	status=$$$$?; $(CHECKS_VERDICTS) $(CHECKS_BUILD)/$(1)/check_floorplan.log; exit $$$$status

checks-vt-$(1):
	@mkdir -p $(CHECKS_BUILD)/$(1)
	@$(call checks_settings,$(1)) DEF='$(BUILD)/$(1)/final.def' $(CHECKS_OPENROAD) scripts/check_vt.tcl \
	  > $(CHECKS_BUILD)/$(1)/check_vt.log 2>&1; \
	status=$$$$?; $(CHECKS_VERDICTS) $(CHECKS_BUILD)/$(1)/check_vt.log; exit $$$$status
endef

$(foreach level,$(CHECKS_LEVELS),$(eval $(call checks_level,$(level))))

.PHONY: checks checks-vt xcheck xcheck-rtl xcheck-netlist scan-shift checks-selftest checks-selftest-reports

checks checks-vt:
	@status=0; \
	for level in $(CHECKS_LEVELS); do \
	  $(MAKE) --no-print-directory $@-$$level || status=1; \
	done; \
	exit $$status

# Four-state runs of the top, on the RTL and on its synthesized netlist. The
# design descriptions, testbench folder and netlist can be those of a patched
# copy of the sources, and XCHECK_IDCODE then gives the IDCODE that it reads.
XCHECK_DESIGN ?= designs/rasterizer.json
XCHECK_TILE_DESIGN ?= designs/histogram_tile.json
XCHECK_TB ?= tb
XCHECK_NETLIST ?= $(BUILD)/rasterizer/1_synth.v
XCHECK_IDCODE ?=
xcheck_sources = --design $(XCHECK_DESIGN) --tile-design $(XCHECK_TILE_DESIGN) --tb $(XCHECK_TB) \
  $(if $(XCHECK_IDCODE),--idcode $(XCHECK_IDCODE))

xcheck:
	@status=0; \
	$(MAKE) --no-print-directory xcheck-rtl || status=1; \
	$(MAKE) --no-print-directory xcheck-netlist || status=1; \
	exit $$status

xcheck-rtl:
	@XCHECK_SIM='$(XCHECK_SIM)' scripts/xcheck rtl $(xcheck_sources) --out $(CHECKS_BUILD)/xcheck

xcheck-netlist:
	@XCHECK_SIM_NETLIST='$(XCHECK_SIM_NETLIST)' scripts/xcheck netlist $(xcheck_sources) \
	  --netlist $(XCHECK_NETLIST) --out $(CHECKS_BUILD)/xcheck

# Clocks of a chain setting such as "clk 15 acq_clk 1"
checks_clocks = $(if $(1),$(firstword $(1)) $(call checks_clocks,$(wordlist 3,$(words $(1)),$(1))))

# Scan shift through every chain of the placed levels; the top takes the placed tile
scan-shift:
	@scripts/scan_shift --level histogram_tile --def $(BUILD)/histogram_tile/7_place.def \
	  --chains $(BUILD)/histogram_tile/scan_chains.txt --clocks '$(call checks_clocks,$(histogram_tile_SCAN_CHAINS))' \
	  --out $(CHECKS_BUILD)/scan/histogram_tile
	@scripts/scan_shift --level rasterizer --def $(BUILD)/rasterizer/7_place.def \
	  --chains $(BUILD)/rasterizer/scan_chains.txt --clocks '$(call checks_clocks,$(rasterizer_SCAN_CHAINS))' \
	  --macro-lefs '$(rasterizer_MACRO_LEFS)' --blocks $(CHECKS_BUILD)/scan/histogram_tile/histogram_tile.v \
	  --models tb/fakeram7_256x256.sv --out $(CHECKS_BUILD)/scan/rasterizer

# Self-test: each check fails on bad inputs from tests/cases, with the expected message
CHECKS_SELFTEST := $(CHECKS_BUILD)/selftest
CHECKS_TILE := $(BUILD)/histogram_tile
CHECKS_TOP := $(BUILD)/rasterizer

# $(1) name, $(2) level, $(3) fault of tests/cases/floorplan_faults.tcl
checks_bad_def = PLATFORM_DIR='$(CHECKS_PLATFORM)' MACRO_LEFS='$($(2)_MACRO_LEFS)' DEF='$(BUILD)/$(2)/7_place.def' \
  FAULT=$(3) OUT=$(CHECKS_SELFTEST)/$(1).def $(CHECKS_OPENROAD) tests/cases/floorplan_faults.tcl > $(CHECKS_SELFTEST)/$(1).generate.log 2>&1

# $(1) name, $(2) level, $(3) messages, $(4) further settings
checks_expect_floorplan = scripts/expect_failure $(1) $(CHECKS_SELFTEST)/$(1).log $(3) -- \
  env $(call checks_settings,$(2)) $(4) $(CHECKS_OPENROAD) scripts/check_floorplan.tcl

.PHONY: checks-selftest-floorplan checks-selftest-vt checks-selftest-xcheck checks-selftest-scan

checks-selftest:
	@rm -rf $(CHECKS_SELFTEST)
	@status=0; \
	for part in floorplan vt xcheck scan reports; do \
	  $(MAKE) --no-print-directory checks-selftest-$$part || status=1; \
	done; \
	exit $$status

# Floorplan and scan targets: one fault a run, tile first
checks-selftest-floorplan:
	@mkdir -p $(CHECKS_SELFTEST)
	@status=0; \
	$(call checks_bad_def,tile_clock_east,histogram_tile,clock_east); \
	$(call checks_expect_floorplan,tile_clock_east,histogram_tile,'FAIL clock pin',DEF=$(CHECKS_SELFTEST)/tile_clock_east.def) || status=1; \
	$(call checks_bad_def,tile_pin_north,histogram_tile,pin_north); \
	$(call checks_expect_floorplan,tile_pin_north,histogram_tile,'FAIL signal pins',DEF=$(CHECKS_SELFTEST)/tile_pin_north.def) || status=1; \
	$(call checks_bad_def,tile_outline,histogram_tile,outline_square); \
	$(call checks_expect_floorplan,tile_outline,histogram_tile,'FAIL outline',DEF=$(CHECKS_SELFTEST)/tile_outline.def) || status=1; \
	$(call checks_bad_def,tile_core,histogram_tile,core_trimmed); \
	$(call checks_expect_floorplan,tile_core,histogram_tile,'FAIL utilization',DEF=$(CHECKS_SELFTEST)/tile_core.def) || status=1; \
	$(call checks_expect_floorplan,tile_layers,histogram_tile,'FAIL routing layers',SIGNAL_LAYERS=M2-M7) || status=1; \
	$(call checks_bad_def,tile_supply,histogram_tile,supply_low); \
	$(call checks_expect_floorplan,tile_supply,histogram_tile,'FAIL supply pins',DEF=$(CHECKS_SELFTEST)/tile_supply.def) || status=1; \
	python3 tests/cases/scan_listing_faults.py unbalanced $(CHECKS_TILE)/scan_chains.txt $(CHECKS_SELFTEST)/tile_unbalanced.txt; \
	$(call checks_expect_floorplan,tile_unbalanced,histogram_tile,'FAIL scan balance',SCAN_LISTING=$(CHECKS_SELFTEST)/tile_unbalanced.txt) || status=1; \
	$(call checks_bad_def,top_halves,rasterizer,halves_swapped); \
	$(call checks_expect_floorplan,top_halves,rasterizer,'FAIL macro rows',DEF=$(CHECKS_SELFTEST)/top_halves.def) || status=1; \
	$(call checks_bad_def,top_unmirrored,rasterizer,macro_unmirrored); \
	$(call checks_expect_floorplan,top_unmirrored,rasterizer,'FAIL macro orientation' 'not on its east side',DEF=$(CHECKS_SELFTEST)/top_unmirrored.def) || status=1; \
	$(call checks_bad_def,top_tile_channel,rasterizer,tile_channel); \
	$(call checks_expect_floorplan,top_tile_channel,rasterizer,'FAIL tile channels' 'FAIL tile rows',DEF=$(CHECKS_SELFTEST)/top_tile_channel.def) || status=1; \
	$(call checks_bad_def,top_halo,rasterizer,halo_intruder); \
	$(call checks_expect_floorplan,top_halo,rasterizer,'FAIL keep-outs',DEF=$(CHECKS_SELFTEST)/top_halo.def) || status=1; \
	$(call checks_bad_def,top_hist_west,rasterizer,hist_west); \
	$(call checks_expect_floorplan,top_hist_west,rasterizer,'FAIL pin sides',DEF=$(CHECKS_SELFTEST)/top_hist_west.def) || status=1; \
	$(call checks_bad_def,top_clock_north,rasterizer,clock_north); \
	$(call checks_expect_floorplan,top_clock_north,rasterizer,'FAIL clock pin',DEF=$(CHECKS_SELFTEST)/top_clock_north.def) || status=1; \
	$(call checks_expect_floorplan,top_layers,rasterizer,'FAIL routing layers',PIN_LAYERS='M4 M8') || status=1; \
	python3 tests/cases/scan_listing_faults.py renamed_flop $(CHECKS_TOP)/scan_chains.txt $(CHECKS_SELFTEST)/top_renamed.txt; \
	$(call checks_expect_floorplan,top_renamed,rasterizer,'FAIL scan listing',SCAN_LISTING=$(CHECKS_SELFTEST)/top_renamed.txt) || status=1; \
	python3 tests/cases/scan_listing_faults.py dropped_chain $(CHECKS_TOP)/scan_chains.txt $(CHECKS_SELFTEST)/top_dropped.txt; \
	$(call checks_expect_floorplan,top_dropped,rasterizer,'FAIL scan chains per clock' 'FAIL scan coverage',SCAN_LISTING=$(CHECKS_SELFTEST)/top_dropped.txt) || status=1; \
	python3 tests/cases/scan_listing_faults.py tile_flops_dropped $(CHECKS_TOP)/scan_chains.txt $(CHECKS_SELFTEST)/top_tile_flops.txt; \
	$(call checks_expect_floorplan,top_tile_flops,rasterizer,'FAIL scan coverage' 'flops of u_tile_3',SCAN_LISTING=$(CHECKS_SELFTEST)/top_tile_flops.txt) || status=1; \
	python3 tests/cases/scan_listing_faults.py synchronizer_end $(CHECKS_TOP)/scan_chains.txt $(CHECKS_SELFTEST)/top_synchronizer.txt $(CHECKS_TOP)/7_place.def; \
	$(call checks_expect_floorplan,top_synchronizer,rasterizer,'FAIL scan exclusions' 'FAIL chain ends',SCAN_LISTING=$(CHECKS_SELFTEST)/top_synchronizer.txt) || status=1; \
	$(call checks_expect_floorplan,missing_def,histogram_tile,'FAIL input',DEF=$(CHECKS_SELFTEST)/none.def) || status=1; \
	exit $$status

# Threshold flavours: two logic cells in five of the routed tile turned SLVT
checks-selftest-vt:
	@mkdir -p $(CHECKS_SELFTEST)
	@python3 tests/cases/slvt_heavy.py $(CHECKS_TILE)/final.def $(CHECKS_SELFTEST)/tile_slvt.def > /dev/null; \
	scripts/expect_failure tile_slvt $(CHECKS_SELFTEST)/tile_slvt.log 'FAIL slvt share' -- \
	  env $(call checks_settings,histogram_tile) DEF=$(CHECKS_SELFTEST)/tile_slvt.def $(CHECKS_OPENROAD) scripts/check_vt.tcl

# Four-state run: the output FIFO level without its reset
# The endpoint slack comparison and the power grouping on small report sets:
# one that they read, and bad ones that each must fail
checks-selftest-reports:
	@mkdir -p $(CHECKS_SELFTEST)
	@status=0; \
	for kind in good malformed no_signoff_report empty; do \
	  python3 tests/cases/report_faults.py spread $$kind $(CHECKS_SELFTEST)/spread_$$kind; \
	done; \
	python3 scripts/slack_spread.py --reports $(CHECKS_SELFTEST)/spread_good/reports --modes func \
	  --signoff $(CHECKS_SELFTEST)/spread_good/signoff > $(CHECKS_SELFTEST)/spread_good.log 2>&1 \
	  && echo "PASS selftest spread_good: read" || { echo "FAIL selftest spread_good: see $(CHECKS_SELFTEST)/spread_good.log"; status=1; }; \
	for case in malformed:'line not understood' no_signoff_report:'is missing' empty:'lists no endpoint'; do \
	  kind=$${case%%:*}; \
	  scripts/expect_failure spread_$$kind $(CHECKS_SELFTEST)/spread_$$kind.log "$${case#*:}" -- \
	    python3 scripts/slack_spread.py --reports $(CHECKS_SELFTEST)/spread_$$kind/reports --modes func \
	    --signoff $(CHECKS_SELFTEST)/spread_$$kind/signoff || status=1; \
	done; \
	for case in malformed:'row not understood' columns:'has columns'; do \
	  kind=$${case%%:*}; \
	  python3 tests/cases/report_faults.py power $$kind $(CHECKS_SELFTEST)/power_$$kind; \
	  scripts/expect_failure power_$$kind $(CHECKS_SELFTEST)/power_$$kind.log "$${case#*:}" -- \
	    python3 scripts/power_groups.py $(CHECKS_SELFTEST)/power_$$kind/instances.tsv --level rasterizer || status=1; \
	done; \
	exit $$status

checks-selftest-xcheck:
	@mkdir -p $(CHECKS_SELFTEST)
	@status=0; \
	sed -f tests/cases/xcheck_unreset_fifo.sed rtl/drain_merge.sv > $(CHECKS_SELFTEST)/drain_merge.sv; \
	scripts/expect_failure xcheck_unreset $(CHECKS_SELFTEST)/xcheck_unreset.log 'hist_tvalid unknown after reset' -- \
	  env XCHECK_SIM='$(XCHECK_SIM)' scripts/xcheck rtl --name unreset --out $(CHECKS_SELFTEST)/xcheck \
	  --replace rtl/drain_merge.sv=$(CHECKS_SELFTEST)/drain_merge.sv || status=1; \
	scripts/expect_failure xcheck_old_idcode $(CHECKS_SELFTEST)/xcheck_old_idcode.log 'read IDCODE 15241001' -- \
	  env XCHECK_SIM='$(XCHECK_SIM)' scripts/xcheck rtl --name old_idcode --out $(CHECKS_SELFTEST)/xcheck \
	  --idcode 05241001 || status=1; \
	exit $$status

# Scan shift: two chains of the tile swap their tails
checks-selftest-scan:
	@mkdir -p $(CHECKS_SELFTEST)
	@PLATFORM_DIR='$(CHECKS_PLATFORM)' DEF=$(CHECKS_TILE)/7_place.def SCAN_LISTING=$(CHECKS_TILE)/scan_chains.txt \
	  OUT=$(CHECKS_SELFTEST)/tile_scan_swap.def $(CHECKS_OPENROAD) tests/cases/scan_swap.tcl > $(CHECKS_SELFTEST)/tile_scan_swap.generate.log 2>&1; \
	scripts/expect_failure scan_swap $(CHECKS_SELFTEST)/scan_swap.log 'chains wrong' -- \
	  scripts/scan_shift --level histogram_tile --def $(CHECKS_SELFTEST)/tile_scan_swap.def \
	  --chains $(CHECKS_TILE)/scan_chains.txt --clocks clk --out $(CHECKS_SELFTEST)/scan

# IR-drop feed points of the top, from the bump checkerboard over its M9 straps
signoff/rasterizer_bumps.toml: scripts/bump_sources.py $(BUILD)/rasterizer/7_place.def
	python3 scripts/bump_sources.py $(BUILD)/rasterizer/7_place.def $@

# Worst IR-drop spots of both levels and what lies under them, read from the
# sign-off runs and the layout each run analysed
IR_HOTSPOTS_DIR := $(BUILD)/extras/ir_hotspots
IR_HOTSPOTS_TOP ?= $(BUILD)/signoff/rasterizer
IR_HOTSPOTS_SELF_TEST ?= $(BUILD)/signoff/rasterizer_self_test
IR_HOTSPOTS_TILE ?= $(BUILD)/signoff/histogram_tile
IR_HOTSPOTS_TILE_LEF ?= $(BUILD)/histogram_tile/histogram_tile.lef

# $(1) name, $(2) sign-off folder, $(3) block LEFs, $(4) spots per rail, $(5) output folder
ir_hotspots = python3 scripts/ir_hotspots.py --name $(1) --run $(2) --def $(2)/layout/final.def \
  $(foreach lef,$(3),--lef $(lef)) --spots $(4) --out $(5)

.PHONY: ir-hotspots ir-hotspots-selftest

ir-hotspots:
	@mkdir -p $(IR_HOTSPOTS_DIR)
	@set -o pipefail; status=0; \
	$(call ir_hotspots,rasterizer,$(IR_HOTSPOTS_TOP),$(rasterizer_MACRO_LEFS),14,$(IR_HOTSPOTS_DIR)) \
	  | tee $(IR_HOTSPOTS_DIR)/rasterizer.txt || status=1; \
	$(call ir_hotspots,rasterizer_self_test,$(IR_HOTSPOTS_SELF_TEST),$(rasterizer_MACRO_LEFS),14,$(IR_HOTSPOTS_DIR)) \
	  | tee $(IR_HOTSPOTS_DIR)/rasterizer_self_test.txt || status=1; \
	$(call ir_hotspots,histogram_tile,$(IR_HOTSPOTS_TILE),$(IR_HOTSPOTS_TILE_LEF),10,$(IR_HOTSPOTS_DIR)) \
	  | tee $(IR_HOTSPOTS_DIR)/histogram_tile.txt || status=1; \
	exit $$status

# Self-test on the tile's run: a voltage file cut at a line boundary, a current
# file cut inside a line, a malformed row, an empty and a missing file
IR_HOTSPOTS_SELFTEST := $(IR_HOTSPOTS_DIR)/selftest
ir_hotspots_expect = python3 tests/cases/ir_hotspot_faults.py $(1) $(IR_HOTSPOTS_TILE) $(IR_HOTSPOTS_SELFTEST)/$(1) > /dev/null && \
  scripts/expect_failure ir_hotspots_$(1) $(IR_HOTSPOTS_SELFTEST)/$(1).log $(2) -- \
  python3 scripts/ir_hotspots.py --name $(1) --run $(IR_HOTSPOTS_SELFTEST)/$(1) --def $(IR_HOTSPOTS_TILE)/layout/final.def \
  --lef $(IR_HOTSPOTS_TILE_LEF) --out $(IR_HOTSPOTS_SELFTEST)/$(1)

ir-hotspots-selftest:
	@rm -rf $(IR_HOTSPOTS_SELFTEST) && mkdir -p $(IR_HOTSPOTS_SELFTEST)
	@status=0; \
	$(call ir_hotspots_expect,voltage_cut,'FAIL input' 'have no node in') || status=1; \
	$(call ir_hotspots_expect,current_cut,'FAIL input' 'VDD.current.csv:' 'cannot read') || status=1; \
	$(call ir_hotspots_expect,malformed,'FAIL input' 'cannot read clkbuf_leaf_17_clk') || status=1; \
	$(call ir_hotspots_expect,empty,'FAIL input' 'VSS.current.csv is empty') || status=1; \
	$(call ir_hotspots_expect,missing,'FAIL input' 'instances.tsv is missing') || status=1; \
	exit $$status

# Hold cells of a top layout by the endpoint that each serves (scripts/hold_cells.py):
# HOLD_STAGE names the database, final by default, or 8_cts, 9_route, 10_eco
HOLD_STAGE ?= final
HOLD_SCRIPT ?= scripts/hold_cells.tcl
HOLD_DIR ?= $(BUILD)/hold_cells/$(HOLD_STAGE)
HOLD_PARASITICS ?= $(if $(filter 8_cts 7_place,$(HOLD_STAGE)),placement,extract)

.PHONY: hold-cells

hold-cells:
	@mkdir -p $(HOLD_DIR)
	@PLATFORM_DIR='$(PLATFORM_DIR)' FAST_LIBS='$(rasterizer_FAST_LIBS)' SDC='$(rasterizer_SDC)' \
	  THREADS='$(THREADS)' HOLD_HOOK='$(HOLD_HOOK)' HOLD_INPUT='$(BUILD)/rasterizer/$(HOLD_STAGE).odb' \
	  MACRO_LEFS='$(rasterizer_MACRO_LEFS)' \
	  HOLD_PARASITICS='$(HOLD_PARASITICS)' HOLD_REPORT='$(HOLD_DIR)/hold' \
	  $(PNR) $(HOLD_SCRIPT) > $(HOLD_DIR)/hold_cells.log 2>&1 \
	  || { tail -20 $(HOLD_DIR)/hold_cells.log; exit 1; }
	@python3 scripts/hold_cells.py $(HOLD_DIR)/hold --chains $(BUILD)/rasterizer/scan_chains.txt \
	  | tee $(HOLD_DIR)/hold_cells.txt

# Self-test on the last classification: a path report cut between paths and
# inside one, a path without
# its slack, a malformed and an empty cell list, a cell with no endpoint, a
# missing clock list, and a database that is not there
HOLD_SELFTEST := $(BUILD)/hold_cells/selftest
hold_cells_expect = python3 tests/cases/hold_cell_faults.py $(1) $(HOLD_DIR)/hold $(HOLD_SELFTEST)/$(1)/hold && \
  scripts/expect_failure hold_cells_$(1) $(HOLD_SELFTEST)/$(1).log $(2) -- \
  python3 scripts/hold_cells.py $(HOLD_SELFTEST)/$(1)/hold --chains $(BUILD)/rasterizer/scan_chains.txt

.PHONY: hold-cells-selftest
hold-cells-selftest:
	@rm -rf $(HOLD_SELFTEST) && mkdir -p $(HOLD_SELFTEST)
	@status=0; \
	$(call hold_cells_expect,paths_cut,'FAIL input' 'no hold path to') || status=1; \
	$(call hold_cells_expect,path_cut,'FAIL input' 'has no endpoint or slack') || status=1; \
	$(call hold_cells_expect,no_slack,'FAIL input' 'has no endpoint or slack') || status=1; \
	$(call hold_cells_expect,cells_malformed,'FAIL input' "cannot read 'hold_bad") || status=1; \
	$(call hold_cells_expect,no_endpoint,'FAIL input' 'reaches no endpoint') || status=1; \
	$(call hold_cells_expect,cells_empty,'FAIL input' 'hold.cells is empty') || status=1; \
	$(call hold_cells_expect,clocks_missing,'FAIL input' 'hold.clocks is missing') || status=1; \
	scripts/expect_failure hold_cells_no_database $(HOLD_SELFTEST)/no_database.log 'FAIL input' 'missing.odb is missing' -- \
	  $(MAKE) --no-print-directory hold-cells HOLD_STAGE=missing HOLD_DIR=$(HOLD_SELFTEST)/no_database || status=1; \
	exit $$status

# Power windows against the runs: the top bench with a probe bound in, the workload and the
# self-test run, and each configuration's window inside the steady part that the probe prints
POWER_WINDOW_DIR := $(BUILD)/power_window
POWER_WINDOW_BINARY := $(POWER_WINDOW_DIR)/$(BENCH_TOP)

.PHONY: power-window power-window-selftest

$(POWER_WINDOW_BINARY): $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) tests/cases/power_window_probe.sv
	mkdir -p $(POWER_WINDOW_DIR)
	$(BENCH_VERILATOR) --Mdir $(POWER_WINDOW_DIR)/obj --top-module $(BENCH_TOP) -o ../$(BENCH_TOP) \
		$^ > $(POWER_WINDOW_DIR)/build.log 2>&1 || { tail -40 $(POWER_WINDOW_DIR)/build.log; exit 1; }

power-window: $(POWER_WINDOW_BINARY)
	@status=0; \
	for run in workload self_test; do \
	  $(POWER_WINDOW_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD) > $(POWER_WINDOW_DIR)/$$run.log 2>&1; \
	done; \
	python3 scripts/power_window.py --run workload --log $(POWER_WINDOW_DIR)/workload.log \
	  signoff/rasterizer.toml signoff/histogram_tile.toml || status=1; \
	python3 scripts/power_window.py --run self_test --log $(POWER_WINDOW_DIR)/self_test.log \
	  signoff/rasterizer_self_test.toml || status=1; \
	exit $$status

power-window-selftest: $(POWER_WINDOW_BINARY)
	@test -s $(POWER_WINDOW_DIR)/workload.log || $(MAKE) --no-print-directory power-window
	@scripts/expect_failure power_window_late $(POWER_WINDOW_DIR)/late.log 'FAIL power_window' 'tests/cases/power_window_late.toml' -- \
	  python3 scripts/power_window.py --run workload --log $(POWER_WINDOW_DIR)/workload.log tests/cases/power_window_late.toml
