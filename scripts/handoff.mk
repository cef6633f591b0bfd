# Flat timing over both levels, IR drop per tile instance and the hand-off views

EXTRAS := $(BUILD)/extras
EXTRAS_PLATFORM = $(or $(PLATFORM_DIR),$(FLOW_HOME)/platforms/asap7)

# Sign-off out folders that these targets read. Each sign-off run empties its
# folder first, so what is read is copied under $(EXTRAS) before use.
TOP_OUT ?= $(BUILD)/signoff/rasterizer
TILE_OUT ?= $(BUILD)/signoff/histogram_tile

# Copy $(3) (paths inside a sign-off out folder) from $(1) to $(2), skipping
# missing files, which the reader then reports
extras_copy = rm -rf $(2) && mkdir -p $(2) && \
  for file in $(3); do \
    if [ -f $(1)/$$file ]; then mkdir -p $(2)/$$(dirname $$file) && cp $(1)/$$file $(2)/$$file; fi; \
  done

# Flat timing: sessions of one mode and corner each, up to FLAT_JOBS at a time,
# with the top's constraints from FLAT_SDC_DIR
FLAT_DIR := $(EXTRAS)/flat
FLAT_SDC_DIR ?= constraints
FLAT_JOBS ?= 4
FLAT_INSERTION_PS ?= 595
FLAT_SKEW_PS ?= 100
FLAT_SESSIONS := func_SS func_FF shift_SS shift_FF mbist_SS mbist_FF
FLAT_FILES := layout/final.v parasitics/SS.spef parasitics/FF.spef

# Settings of session $(1) (mode_corner), reading the out folders $(2) and $(3)
flat_settings = FLAT_MODE=$(word 1,$(subst _, ,$(1))) FLAT_CORNER=$(word 2,$(subst _, ,$(1))) \
  FLAT_CHECKS='$(if $(filter %_SS,$(1)),setup hold,hold)' \
  FLAT_SDC=$(FLAT_SDC_DIR)/rasterizer_$(word 1,$(subst _, ,$(1))).sdc \
  FLAT_TOP_OUT=$(2) FLAT_BLOCK_OUT=$(3) PLATFORM_DIR='$(EXTRAS_PLATFORM)' \
  FLAT_INSERTION_PS=$(FLAT_INSERTION_PS) FLAT_SKEW_PS=$(FLAT_SKEW_PS)

.PHONY: flat-timing flat-inputs flat-timing-selftest $(addprefix flat-session-,$(FLAT_SESSIONS))

flat-inputs:
	@$(call extras_copy,$(TOP_OUT),$(FLAT_DIR)/inputs/rasterizer,$(FLAT_FILES))
	@$(call extras_copy,$(TILE_OUT),$(FLAT_DIR)/inputs/histogram_tile,$(FLAT_FILES))

# A session never stops make, so that every one runs; its status is kept
$(addprefix flat-session-,$(FLAT_SESSIONS)): flat-session-%:
	@mkdir -p $(FLAT_DIR)/$*
	@$(call flat_settings,$*,$(FLAT_DIR)/inputs/rasterizer,$(FLAT_DIR)/inputs/histogram_tile) FLAT_WORK=$(FLAT_DIR)/$* \
	  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT_DIR)/$*/flat_timing.log 2>&1; \
	  echo $$? > $(FLAT_DIR)/$*/status

flat-timing: flat-inputs
	@rm -f $(foreach session,$(FLAT_SESSIONS),$(FLAT_DIR)/$(session)/status)
	@$(MAKE) --no-print-directory -j$(FLAT_JOBS) $(addprefix flat-session-,$(FLAT_SESSIONS))
	@status=0; \
	for session in $(FLAT_SESSIONS); do \
	  log=$(FLAT_DIR)/$$session/flat_timing.log; \
	  grep -E '^(PASS|FAIL|INFO) ' $$log; \
	  if [ "$$(cat $(FLAT_DIR)/$$session/status 2>/dev/null)" != 0 ] || grep -q '^FAIL ' $$log \
	     || ! grep -q '^PASS skew ' $$log; then \
	    echo "FAIL session $$session: see $$log"; status=1; \
	  fi; \
	done; \
	if [ $$status = 0 ]; then echo "flat-timing: checks passed"; else echo "flat-timing: checks failed"; fi; \
	exit $$status

# Self-test: a tighter limit, and a tile SPEF left out or cut short, must fail
EXTRAS_SELFTEST := $(EXTRAS)/selftest
flat_selftest_run = env $(call flat_settings,func_SS,$(FLAT_DIR)/inputs/rasterizer,$(1)) FLAT_WORK=$(EXTRAS_SELFTEST)/$(2) $(3) \
  sta -no_splash -threads 1 -exit scripts/flat_timing.tcl

flat-timing-selftest: flat-inputs
	@mkdir -p $(EXTRAS_SELFTEST)
	@status=0; \
	scripts/expect_failure flat_limits $(EXTRAS_SELFTEST)/flat_limits.log 'FAIL insertion' 'FAIL skew' -- \
	  $(call flat_selftest_run,$(FLAT_DIR)/inputs/histogram_tile,flat_limits,FLAT_INSERTION_PS=300 FLAT_SKEW_PS=20) || status=1; \
	tests/cases/flat_faults.sh spef_missing $(FLAT_DIR)/inputs/histogram_tile $(EXTRAS_SELFTEST)/tile_spef_missing; \
	scripts/expect_failure flat_spef_missing $(EXTRAS_SELFTEST)/flat_spef_missing.log 'FAIL input' 'SS.spef is missing' -- \
	  $(call flat_selftest_run,$(EXTRAS_SELFTEST)/tile_spef_missing,flat_spef_missing) || status=1; \
	tests/cases/flat_faults.sh spef_cut $(FLAT_DIR)/inputs/histogram_tile $(EXTRAS_SELFTEST)/tile_spef_cut; \
	scripts/expect_failure flat_spef_cut $(EXTRAS_SELFTEST)/flat_spef_cut.log 'FAIL parasitics' -- \
	  $(call flat_selftest_run,$(EXTRAS_SELFTEST)/tile_spef_cut,flat_spef_cut) || status=1; \
	exit $$status

# IR drop per tile instance, from the voltage files of both levels
IR_DIR := $(EXTRAS)/ir
IR_FILES := ir/VDD.voltage.csv ir/VSS.voltage.csv
IR_TOP_DEF ?= $(BUILD)/rasterizer/final.def
IR_TILE_LEF ?= $(BUILD)/histogram_tile/histogram_tile.lef
ir_report = python3 scripts/ir_per_instance.py report --top $(1) --block-out $(2) \
  --top-def $(IR_TOP_DEF) --block-lef $(IR_TILE_LEF)

.PHONY: ir-inputs ir-instances ir-instances-selftest

ir-inputs:
	@$(call extras_copy,$(TOP_OUT),$(IR_DIR)/inputs/rasterizer,$(IR_FILES))
	@$(call extras_copy,$(TILE_OUT),$(IR_DIR)/inputs/histogram_tile,$(IR_FILES))

ir-instances: ir-inputs
	@set -o pipefail; $(call ir_report,$(IR_DIR)/inputs/rasterizer,$(IR_DIR)/inputs/histogram_tile) | tee $(IR_DIR)/instances.txt

# Self-test: a hot spot at one tile's pins, a rail's file left out and a node off its tile must fail
ir-instances-selftest: ir-inputs
	@mkdir -p $(EXTRAS_SELFTEST)
	@status=0; \
	for fault in hot_tile rail_missing node_moved; do \
	  python3 tests/cases/ir_faults.py $$fault $(IR_DIR)/inputs/rasterizer $(EXTRAS_SELFTEST)/ir_$$fault || status=1; \
	done; \
	scripts/expect_failure ir_hot_tile $(EXTRAS_SELFTEST)/ir_hot_tile.log 'FAIL u_tile_5 VDD' '1 of 16 checks failed' -- \
	  $(call ir_report,$(EXTRAS_SELFTEST)/ir_hot_tile,$(IR_DIR)/inputs/histogram_tile) || status=1; \
	scripts/expect_failure ir_rail_missing $(EXTRAS_SELFTEST)/ir_rail_missing.log 'FAIL input' 'VSS.voltage.csv is missing' -- \
	  $(call ir_report,$(EXTRAS_SELFTEST)/ir_rail_missing,$(IR_DIR)/inputs/histogram_tile) || status=1; \
	scripts/expect_failure ir_node_moved $(EXTRAS_SELFTEST)/ir_node_moved.log 'FAIL u_tile_3 VSS' 'lies outside its placed outline' -- \
	  $(call ir_report,$(EXTRAS_SELFTEST)/ir_node_moved,$(IR_DIR)/inputs/histogram_tile) || status=1; \
	exit $$status

.PHONY: extras-selftest
extras-selftest:
	@status=0; \
	$(MAKE) --no-print-directory flat-timing-selftest || status=1; \
	$(MAKE) --no-print-directory ir-instances-selftest || status=1; \
	$(MAKE) --no-print-directory handoff-selftest || status=1; \
	exit $$status

# Hand-off views of the top in $(HANDOFF_DIR), from the signed-off layouts and
# the sign-off runs of both levels
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(EXTRAS)/handoff
HANDOFF_TOP := $(HANDOFF_WORK)/rasterizer
HANDOFF_TILE := $(HANDOFF_WORK)/histogram_tile
HANDOFF_JOBS ?= 4
HANDOFF_MODES := func shift mbist
HANDOFF_CORNERS := ss tt ff
HANDOFF_LEVEL_FILES := report.json activity/activity.tcl activity/run.log layout/final.v layout/final.pg.v \
  ir/VDD.voltage.csv ir/VSS.voltage.csv timing/func/SS/effective.sdc
HANDOFF_TOP_FILES := $(HANDOFF_LEVEL_FILES) layout/final.odb layout/final.def \
  parasitics/SS.spef parasitics/TT.spef parasitics/FF.spef \
  timing/shift/SS/effective.sdc timing/mbist/SS/effective.sdc
HANDOFF_VIEW_LIBS_ss = $(call slow_libs,$(rasterizer_VTS)) $(LIB_DIR)/fakeram7_256x256.lib $(BUILD)/histogram_tile/histogram_tile_ss.lib
HANDOFF_VIEW_LIBS_tt = $(call typical_libs,$(rasterizer_VTS)) $(LIB_DIR)/fakeram7_256x256.lib $(BUILD)/histogram_tile/histogram_tile_tt.lib
HANDOFF_VIEW_LIBS_ff = $(call fast_libs,$(rasterizer_VTS)) $(LIB_DIR)/fakeram7_256x256.lib $(BUILD)/histogram_tile/histogram_tile_ff.lib
HANDOFF_PYTHON = $(or $(PYTHON_EXE),python3)

# The GDS and the tile's views come from the build folder, so the check holds
# each to the hash that the top's sign-off recorded for it
HANDOFF_GDS ?= $(BUILD)/rasterizer/final.gds
HANDOFF_CONSTRAINTS ?= constraints
HANDOFF_JUDGED := $(foreach corner,$(HANDOFF_CORNERS),build/histogram_tile/histogram_tile_$(corner).lib=$(BUILD)/histogram_tile/histogram_tile_$(corner).lib) \
  build/histogram_tile/histogram_tile.lef=$(IR_TILE_LEF)

.PHONY: handoff handoff-inputs handoff-selftest $(addprefix handoff-view-,$(HANDOFF_CORNERS)) \
  handoff-saif-rasterizer handoff-saif-histogram_tile handoff-maps

handoff-inputs:
	@$(call extras_copy,$(TOP_OUT),$(HANDOFF_TOP),$(HANDOFF_TOP_FILES))
	@$(call extras_copy,$(TILE_OUT),$(HANDOFF_TILE),$(HANDOFF_LEVEL_FILES))

# Timing and abstract views. The constraints are the functional ones with
# scan_en and test_mode free, so the level above sees shift arcs too, and
# without driving cells, which the timing model would count into every arc.
# OpenROAD makes them: the router cannot read the database that sign-off wrote,
# nor take the divider of its SPEF.
$(HANDOFF_WORK)/sdc/rasterizer_views.sdc: $(HANDOFF_CONSTRAINTS)/rasterizer_common.sdc
	@mkdir -p $(@D)
	@sed '/^set_driving_cell/d' $< > $(@D)/rasterizer_common.sdc
	@printf '%s\n' '# Top-level views: functional periods, scan free, no driving cells' 'set clk_period 941.176' \
	  'set acq_period 1280' 'set tck_period 10000' \
	  'source [file join [file dirname [info script]] rasterizer_common.sdc]' > $@

# View script of corner $(1), whose parasitics are $(2).spef
define handoff_view_script
read_db $(HANDOFF_TOP)/layout/final.odb
foreach lib {$(HANDOFF_VIEW_LIBS_$(1))} {
  read_liberty $$lib
}
# The top's names hold slashes of their own, so the SPEF's divider is used while reading it
proc read_parasitics {} {
  set spef $(HANDOFF_TOP)/parasitics/$(2).spef
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $$spef] 1]
  read_spef $$spef
  sta::set_path_divider /
}
read_parasitics
set ::clock_tree_built 1
read_sdc $(HANDOFF_WORK)/sdc/rasterizer_views.sdc
set_propagated_clock [all_clocks]

# A load that the SDC sets is timed wrongly until the parasitics are read again
read_parasitics

write_timing_model -library_name rasterizer_$(1) -cell_name rasterizer $(HANDOFF_DIR)/views/rasterizer_$(1).lib
$(if $(filter ss,$(1)),write_abstract_lef -bloat_occupied_layers $(HANDOFF_DIR)/views/rasterizer.lef)
endef

$(addprefix handoff-view-,$(HANDOFF_CORNERS)): handoff-view-%: $(HANDOFF_WORK)/sdc/rasterizer_views.sdc
	@mkdir -p $(HANDOFF_DIR)/views
	$(file > $(HANDOFF_WORK)/views_$*.tcl,$(call handoff_view_script,$*,$(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$*)))))
	@echo "rasterizer: $* view"
	@openroad -no_splash -threads 1 -exit $(HANDOFF_WORK)/views_$*.tcl > $(HANDOFF_WORK)/views_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/views_$*.log; exit 1; }

# Power-virus activity over the run's steady window as SAIF, read back onto the level's netlist with its
# functional constraints; the top reads the SDC that it hands off
handoff_saif_libs_rasterizer = $(rasterizer_LIBS)
handoff_saif_libs_histogram_tile = $(histogram_tile_LIBS)
handoff_saif_sdc_rasterizer = $(HANDOFF_DIR)/sdc/rasterizer_func.sdc
handoff_saif_sdc_histogram_tile = $(HANDOFF_TILE)/timing/func/SS/effective.sdc

handoff-saif-rasterizer handoff-saif-histogram_tile: handoff-saif-%:
	@mkdir -p $(HANDOFF_DIR)/activity
	@python3 scripts/activity_saif.py --activity $(HANDOFF_WORK)/$*/activity/activity.tcl \
	  --netlist $(HANDOFF_WORK)/$*/layout/final.v --run-log $(HANDOFF_WORK)/$*/activity/run.log --top $* \
	  --config signoff/$*.toml --out $(HANDOFF_DIR)/activity/$*.saif --summary $(HANDOFF_WORK)/$*.saif_summary
	@SAIF_LIBS='$(handoff_saif_libs_$*)' SAIF_NETLIST=$(HANDOFF_WORK)/$*/layout/final.v SAIF_TOP=$* \
	  SAIF_SDC=$(handoff_saif_sdc_$*) SAIF_FILE=$(HANDOFF_DIR)/activity/$*.saif SAIF_SUMMARY=$(HANDOFF_WORK)/$*.saif_summary \
	  sta -no_splash -threads 1 -exit scripts/saif_readback.tcl > $(HANDOFF_WORK)/saif_$*.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL) ' $(HANDOFF_WORK)/saif_$*.log; \
	  [ $$status = 0 ] && grep -q '^PASS saif ' $(HANDOFF_WORK)/saif_$*.log \
	  || { echo "FAIL saif $*: see $(HANDOFF_WORK)/saif_$*.log"; exit 1; }

# IR maps of both levels; the top's tile outlines come from sign-off's copy of its DEF
handoff-maps:
	@mkdir -p $(HANDOFF_DIR)/ir
	@python3 scripts/ir_per_instance.py maps --level $(HANDOFF_TOP) --name rasterizer --out $(HANDOFF_DIR)/ir \
	  --top-def $(HANDOFF_TOP)/layout/final.def --block-lef $(IR_TILE_LEF)
	@python3 scripts/ir_per_instance.py maps --level $(HANDOFF_TILE) --name histogram_tile --out $(HANDOFF_DIR)/ir

handoff: handoff-inputs
	@rm -rf $(HANDOFF_DIR)
	@mkdir -p $(addprefix $(HANDOFF_DIR)/,netlist views spef sdc activity ir)
	@status=0; \
	cp $(HANDOFF_GDS) $(HANDOFF_DIR)/rasterizer.gds || status=1; \
	cp $(HANDOFF_TOP)/layout/final.v $(HANDOFF_DIR)/netlist/rasterizer.v || status=1; \
	cp $(HANDOFF_TOP)/layout/final.pg.v $(HANDOFF_DIR)/netlist/rasterizer.pg.v || status=1; \
	cp $(HANDOFF_TILE)/layout/final.pg.v $(HANDOFF_DIR)/netlist/histogram_tile.pg.v || status=1; \
	for corner in SS TT FF; do \
	  cp $(HANDOFF_TOP)/parasitics/$$corner.spef $(HANDOFF_DIR)/spef/rasterizer_$$corner.spef || status=1; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	  cp $(HANDOFF_TOP)/timing/$$mode/SS/effective.sdc $(HANDOFF_DIR)/sdc/rasterizer_$$mode.sdc || status=1; \
	done; \
	for level in rasterizer histogram_tile; do \
	  cp $(HANDOFF_WORK)/$$level/activity/activity.tcl $(HANDOFF_DIR)/activity/$$level.tcl || status=1; \
	  for rail in VDD VSS; do \
	    cp $(HANDOFF_WORK)/$$level/ir/$$rail.voltage.csv $(HANDOFF_DIR)/ir/$${level}_$$rail.voltage.csv || status=1; \
	  done; \
	done; \
	$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) --output-sync=target handoff-maps \
	  $(addprefix handoff-view-,$(HANDOFF_CORNERS)) handoff-saif-rasterizer handoff-saif-histogram_tile || status=1; \
	$(HANDOFF_PYTHON) scripts/check_handoff.py $(HANDOFF_DIR) --signoff-report $(HANDOFF_TOP)/report.json \
	  --signed-off-gds $(patsubst $(BUILD)/%,build/%,$(HANDOFF_GDS)) $(addprefix --judged ,$(HANDOFF_JUDGED)) || status=1; \
	exit $$status

# Self-test: a copy of the hand-off with one view left out and one emptied must fail
handoff-selftest:
	@mkdir -p $(EXTRAS_SELFTEST)
	@tests/cases/handoff_faults.sh $(HANDOFF_DIR) $(EXTRAS_SELFTEST)/handoff; \
	scripts/expect_failure handoff_views $(EXTRAS_SELFTEST)/handoff_views.log \
	  'FAIL handoff: spef/rasterizer_TT.spef is missing' 'FAIL handoff: activity/rasterizer.saif is empty' -- \
	  $(HANDOFF_PYTHON) scripts/check_handoff.py $(EXTRAS_SELFTEST)/handoff --signoff-report $(HANDOFF_TOP)/report.json
