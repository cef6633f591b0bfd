# The own checks on the layout of ECO 1 (flow/eco1.mk), with the patched copy of
# the sources, and on the ECO's sign-off run in ECO1_OUT

ECO1_DIR := $(BUILD)/eco1
ECO1_SRC := $(ECO1_DIR)/src
ECO1_OUT ?= $(BUILD)/signoff/rasterizer_eco1
ECO1_CHECKS := $(BUILD)/checks/eco1
ECO1_EXTRAS := $(BUILD)/extras_eco1
ECO1_IDCODE := 15241001

.PHONY: eco1-checks eco1-floorplan eco1-vt eco1-scan-shift eco1-xcheck eco1-flat-timing eco1-ir-instances \
  eco1-changed-lines

eco1-checks:
	@status=0; \
	for part in floorplan vt scan-shift xcheck flat-timing ir-instances changed-lines; do \
	  $(MAKE) --no-print-directory eco1-$$part || status=1; \
	done; \
	exit $$status

# Floorplan, scan and threshold checks on the routed top. The ECO's netlist and
# chain listing hold its new scan flops, which only its own layout places.
eco1_settings = $(call checks_settings,rasterizer) DEF='$(ECO1_DIR)/final.def' \
  NETLIST='$(ECO1_DIR)/1_synth.v' SCAN_LISTING='$(ECO1_DIR)/scan_chains.txt'

eco1-floorplan eco1-vt: eco1-%:
	@mkdir -p $(ECO1_CHECKS)/rasterizer
	@$(eco1_settings) $(CHECKS_OPENROAD) scripts/check_$*.tcl > $(ECO1_CHECKS)/rasterizer/check_$*.log 2>&1; \
	status=$$?; $(CHECKS_VERDICTS) $(ECO1_CHECKS)/rasterizer/check_$*.log; exit $$status

# Scan shift through the routed tile and the ECO's routed top
eco1-scan-shift:
	@scripts/scan_shift --level histogram_tile --def $(BUILD)/histogram_tile/final.def \
	  --chains $(BUILD)/histogram_tile/scan_chains.txt --clocks '$(call checks_clocks,$(histogram_tile_SCAN_CHAINS))' \
	  --out $(ECO1_CHECKS)/scan/histogram_tile
	@scripts/scan_shift --level rasterizer --def $(ECO1_DIR)/final.def \
	  --chains $(ECO1_DIR)/scan_chains.txt --clocks '$(call checks_clocks,$(rasterizer_SCAN_CHAINS))' \
	  --macro-lefs '$(rasterizer_MACRO_LEFS)' --blocks $(ECO1_CHECKS)/scan/histogram_tile/histogram_tile.v \
	  --models $(ECO1_SRC)/tb/fakeram7_256x256.sv --out $(ECO1_CHECKS)/scan/rasterizer

# Four-state runs of the copy's RTL and of the ECO's synthesized netlist
eco1-xcheck:
	@$(MAKE) --no-print-directory xcheck CHECKS_BUILD=$(ECO1_CHECKS) \
	  XCHECK_DESIGN=$(ECO1_SRC)/designs/rasterizer.json XCHECK_TILE_DESIGN=$(ECO1_SRC)/designs/histogram_tile.json \
	  XCHECK_TB=$(ECO1_SRC)/tb XCHECK_NETLIST=$(ECO1_DIR)/1_synth.v XCHECK_IDCODE=$(ECO1_IDCODE)

# Flat timing with the copy's constraints, and IR drop per tile instance, from
# the ECO's sign-off run
eco1_extras = TOP_OUT=$(ECO1_OUT) EXTRAS=$(ECO1_EXTRAS) FLAT_SDC_DIR=$(ECO1_SRC)/constraints \
  IR_TOP_DEF=$(ECO1_DIR)/final.def

eco1-flat-timing eco1-ir-instances: eco1-%:
	@$(MAKE) --no-print-directory $* $(eco1_extras)

# Self-test of the ECO's inputs: the release's chain listing misses the new scan
# flops on the ECO's layout, the copy's RTL does not read the release's IDCODE,
# the routed tile with two chains' tails swapped shifts wrongly, and the flat
# timing and IR faults hold with the ECO's inputs
ECO1_SELFTEST := $(ECO1_CHECKS)/selftest

.PHONY: eco1-checks-selftest
eco1-checks-selftest:
	@rm -rf $(ECO1_SELFTEST) && mkdir -p $(ECO1_SELFTEST)
	@status=0; \
	scripts/expect_failure eco1_release_listing $(ECO1_SELFTEST)/release_listing.log \
	  'FAIL scan coverage' 'u_status_counters.clear_decision' -- \
	  env $(eco1_settings) SCAN_LISTING=$(BUILD)/rasterizer/scan_chains.txt \
	  $(CHECKS_OPENROAD) scripts/check_floorplan.tcl || status=1; \
	scripts/expect_failure eco1_release_idcode $(ECO1_SELFTEST)/release_idcode.log 'read IDCODE 15241001' -- \
	  env XCHECK_SIM='$(XCHECK_SIM)' scripts/xcheck rtl --name release_idcode --out $(ECO1_SELFTEST)/xcheck \
	  --design $(ECO1_SRC)/designs/rasterizer.json --tb $(ECO1_SRC)/tb --idcode 05241001 || status=1; \
	PLATFORM_DIR='$(CHECKS_PLATFORM)' DEF=$(BUILD)/histogram_tile/final.def SCAN_LISTING=$(BUILD)/histogram_tile/scan_chains.txt \
	  OUT=$(ECO1_SELFTEST)/tile_scan_swap.def $(CHECKS_OPENROAD) tests/cases/scan_swap.tcl \
	  > $(ECO1_SELFTEST)/tile_scan_swap.generate.log 2>&1; \
	scripts/expect_failure eco1_scan_swap $(ECO1_SELFTEST)/scan_swap.log 'chains wrong' -- \
	  scripts/scan_shift --level histogram_tile --def $(ECO1_SELFTEST)/tile_scan_swap.def \
	  --chains $(BUILD)/histogram_tile/scan_chains.txt --clocks clk --out $(ECO1_SELFTEST)/scan || status=1; \
	$(MAKE) --no-print-directory flat-timing-selftest ir-instances-selftest $(eco1_extras) || status=1; \
	python3 tests/cases/uncovered_line.py $(ECO_PATCH) $(ECO1_OUT)/coverage/uncovered.txt $(ECO1_SELFTEST)/uncovered.txt; \
	scripts/expect_failure eco1_changed_line $(ECO1_SELFTEST)/changed_line.log 'FAIL not reached' -- \
	  python3 scripts/changed_lines.py --patch $(ECO_PATCH) --uncovered $(ECO1_SELFTEST)/uncovered.txt || status=1; \
	exit $$status

# Every RTL line that the patch adds is reached by the bench, as sign-off's
# coverage run of the ECO lists what it left unreached
eco1-changed-lines:
	@python3 scripts/changed_lines.py --patch $(ECO_PATCH) --uncovered $(ECO1_OUT)/coverage/uncovered.txt

# Hand-off views of release 1.2 from the ECO's layout and sign-off run, in
# build/extras_eco1 and build/handoff
.PHONY: handoff-eco1
handoff-eco1:
	@$(MAKE) --no-print-directory handoff TOP_OUT=$(ECO1_OUT) EXTRAS=$(ECO1_EXTRAS) \
	  HANDOFF_GDS=$(ECO1_DIR)/final.gds HANDOFF_CONSTRAINTS=$(ECO1_SRC)/constraints
