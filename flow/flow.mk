# Physical flow: synthesis, floorplan, grid, scan, placement, clock tree,
# routing and the final layout for each level.
# A stage reruns when the content of its inputs or settings changes: its
# stamp holds a hash of both and is rewritten only when that hash moves.

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
THREADS ?= 4
BUILD ?= build

LEVELS := histogram_tile rasterizer

# Slow corner (SS, 0.63 V, 100 C) libraries of the given threshold flavours
slow_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  OA_$(vt)_SS_nldm_211120.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib))

# Fast corner (FF, 0.77 V, 25 C), for the views that the level above times hold on
fast_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_FF_nldm_211120.lib.gz INVBUF_$(vt)_FF_nldm_220122.lib.gz \
  OA_$(vt)_FF_nldm_211120.lib.gz SIMPLE_$(vt)_FF_nldm_211120.lib.gz \
  SEQ_$(vt)_FF_nldm_220123.lib))

# Typical corner (TT, 0.70 V), for the views that sign-off reads for power
typical_libs = $(foreach vt,$(1),$(addprefix $(LIB_DIR)/asap7sc7p5t_,\
  AO_$(vt)_TT_nldm_211120.lib.gz INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  OA_$(vt)_TT_nldm_211120.lib.gz SIMPLE_$(vt)_TT_nldm_211120.lib.gz \
  SEQ_$(vt)_TT_nldm_220123.lib))

# Fillers of every flavour, so that each row is filled whatever its cells
FILL_CELLS := $(foreach vt,R L SL,FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# Stages on routed wires take their parasitics from OpenROAD's extractor
# (flow/extract.tcl)
EXTRACT_SCRIPTS := flow/extract.tcl flow/extract_open.tcl

# The GDS is streamed in KLayout
STREAM ?= klayout -zz -r

# Cells kept out everywhere: flops without a scan twin, latches, and the
# platform's weakest sizes, which crowd the pins
DONT_USE := DFFHQx4_* DFFLQx4_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*

include flow/histogram_tile.mk
include flow/rasterizer.mk

# Rewrite stamp $(1) if the hash of files $(2) and settings $(3) changed
define stamp
@mkdir -p $(dir $(1))
@set -f; { sha256sum $(2); printf '%s\n' $(3); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp $(1) changed"; fi
endef

# Settings that every layout stage of level $(1) sees. The thread count stays
# out of them, since results do not depend on it.
layout_settings = PLATFORM_DIR='$(PLATFORM_DIR)' LEVEL='$(1)' BUILD_DIR='$(BUILD)/$(1)' \
  SDC='$($(1)_SDC)' LIBS='$($(1)_LIBS)' DONT_USE='$(DONT_USE)' $(if $($(1)_HOLD_CELLS),HOLD_CELLS='$($(1)_HOLD_CELLS)') \
  MACRO_LEFS='$($(1)_MACRO_LEFS)' SIGNAL_LAYERS='$($(1)_SIGNAL_LAYERS)' \
  CLOCK_LAYERS='$($(1)_CLOCK_LAYERS)' CORE_UTILIZATION='$($(1)_CORE_UTILIZATION)' \
  CORE_ASPECT='$($(1)_CORE_ASPECT)' CORE_MARGIN='$($(1)_CORE_MARGIN)' \
  PIN_EDGES='$($(1)_PIN_EDGES)' CLOCK_PIN='$($(1)_CLOCK_PIN)' \
  PIN_LAYERS_HORIZONTAL='$($(1)_PIN_LAYERS_HORIZONTAL)' \
  PIN_LAYERS_VERTICAL='$($(1)_PIN_LAYERS_VERTICAL)' \
  GRID_STRAPS='$($(1)_GRID_STRAPS)' GRID_TILE_STRAPS='$($(1)_GRID_TILE_STRAPS)' GRID_PIN_LAYERS='$($(1)_GRID_PIN_LAYERS)' \
  GRID_CONNECTS='$($(1)_GRID_CONNECTS)' BUMP_GRID='$($(1)_BUMP_GRID)' \
  MACRO_GRIDS='$($(1)_MACRO_GRIDS)' ARRANGEMENT='$($(1)_ARRANGEMENT)' \
  MACRO_HALO='$($(1)_MACRO_HALO)' PLACE_DENSITY='$($(1)_PLACE_DENSITY)' \
  SCAN_CHAINS='$($(1)_SCAN_CHAINS)' SCAN_EXCLUDE='$($(1)_SCAN_EXCLUDE)' \
  BLOCK_SCAN_CHAINS='$($(1)_BLOCK_SCAN_CHAINS)' $(if $($(1)_SCAN_BY_CLOCK_GROUP),SCAN_BY_CLOCK_GROUP='$($(1)_SCAN_BY_CLOCK_GROUP)')

# Settings of the stages from the clock tree on, which also time the fast corner
late_settings = FAST_LIBS='$($(1)_FAST_LIBS)' CLOCK_BUFFERS='$($(1)_CLOCK_BUFFERS)' \
  CLOCK_MAX_SLEW='$($(1)_CLOCK_MAX_SLEW)' CLOCK_MAX_SKEW='$($(1)_CLOCK_MAX_SKEW)' \
  CLOCK_TRUNK='$($(1)_CLOCK_TRUNK)' CLOCK_TRUNK_STEP='$($(1)_CLOCK_TRUNK_STEP)' \
  CLOCK_TRUNK_BUFFER='$($(1)_CLOCK_TRUNK_BUFFER)' \
  CLOCK_NODE_BUFFER='$($(1)_CLOCK_NODE_BUFFER)' CLOCK_TAP_BUFFER='$($(1)_CLOCK_TAP_BUFFER)' \
  CLOCK_PAD_BUFFER='$($(1)_CLOCK_PAD_BUFFER)' CLOCK_MACRO_LEAD='$($(1)_CLOCK_MACRO_LEAD)' $(if $($(1)_CLOCK_SPREAD),CLOCK_SPREAD='$($(1)_CLOCK_SPREAD)') \
  HOLD_MARGIN='$($(1)_HOLD_MARGIN)' CTS_WIRES='$($(1)_CTS_WIRES)' HOLD_MISSED_ONLY='$($(1)_HOLD_MISSED_ONLY)' \
  CLOCK_TRIM='$($(1)_CLOCK_TRIM)' CLOCK_TRIM_SIDE='$($(1)_CLOCK_TRIM_SIDE)' CLOCK_TRIM_LEAD='$($(1)_CLOCK_TRIM_LEAD)' \
  ROUTE_ADJUSTMENTS='$($(1)_ROUTE_ADJUSTMENTS)' FILL_CELLS='$(FILL_CELLS)'

# One layout stage: $(1) level, $(2) stage, $(3) script, $(4) input, $(5) output,
# $(6) further scripts that it sources, $(7) further settings
define layout_stage
$(BUILD)/$(1)/$(2).stamp: $(4) $$($(1)_LAYOUT_DEPS) FORCE
	$$(call stamp,$$@,$(4) flow/read.tcl $$(EXTRACT_SCRIPTS) $(3) $(6) $$(PNR_STAGE_HOOK) $$($(1)_SDC) $$($(1)_SDC_DEPS) $$($(1)_LAYOUT_DEPS),\
	  $$(call layout_settings,$(1)) $(7))

$(5): $(BUILD)/$(1)/$(2).stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): $(2)"
	@$$(call layout_settings,$(1)) $(7) THREADS='$(THREADS)' STAGE='$(2)' STAGE_INPUT='$(4)' STAGE_HOOK='$$(PNR_STAGE_HOOK)' \
	  $$(PNR) $(3) > $(BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; }
endef

# Timing view of level $(1) at corner $(2) from libraries $(3)
define view_rule
$(BUILD)/$(1)/$(1)_$(2).lib: $(BUILD)/$(1)/views.stamp
	@echo "$(1): $(2) view"
	@PLATFORM_DIR='$(PLATFORM_DIR)' LEVEL='$(1)' BUILD_DIR='$(BUILD)/$(1)' THREADS='$(THREADS)' \
	  STAGE_INPUT='$(BUILD)/$(1)/final.odb' VIEW_LIBS='$(3)' VIEW_CORNER=$(2) MACRO_LEFS='$$($(1)_MACRO_LEFS)' \
	  VIEW_SDC='$$($(1)_VIEW_SDC)' VIEW_PERIOD='$$($(1)_VIEW_PERIOD)' \
	  $$(PNR) flow/views.tcl > $(BUILD)/$(1)/logs/views_$(2).log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/views_$(2).log; exit 1; }
endef

define level_rules
$(1)_LIBS := $$(call slow_libs,$$($(1)_VTS)) $$($(1)_MACRO_LIBS)
$(1)_FAST_LIBS := $$(call fast_libs,$$($(1)_VTS)) $$($(1)_FAST_MACRO_LIBS)
$(1)_LAYOUT_DEPS := $$($(1)_MACRO_LEFS) $$($(1)_MACRO_LIBS) $$($(1)_FAST_MACRO_LIBS) \
  $$(foreach file,$$($(1)_BLOCK_SCAN_CHAINS),$$(filter %.txt,$$(file)))
$(1)_SYNTH_LIBS := $$(call slow_libs,$$($(1)_VTS)) $$($(1)_SYNTH_MACRO_LIBS)

$(BUILD)/$(1)/synth.stamp: FORCE
	$$(call stamp,$$@,$$($(1)_RTL) $$($(1)_SDC) $$($(1)_SDC_DEPS) tools/synth.tcl,\
	  $$($(1)_SYNTH_LIBS) $(DONT_USE) $$($(1)_BLACKBOXES) $$($(1)_RESETS) $$($(1)_SCAN_EXCLUDE) $(SYNTH_EFFORT))

$(BUILD)/$(1)/1_synth.v: $(BUILD)/$(1)/synth.stamp
	@mkdir -p $(BUILD)/$(1)/logs
	@echo "$(1): synthesis"
	@SYNTH_TOP='$(1)' SYNTH_OUT='$(BUILD)/$(1)' SYNTH_THREADS='$(THREADS)' \
	  SYNTH_LIBS='$$($(1)_SYNTH_LIBS)' SYNTH_DONT_USE='$(DONT_USE) SDF*' \
	  SYNTH_BLACKBOXES='$$($(1)_BLACKBOXES)' SYNTH_RESETS='$$($(1)_RESETS)' SYNTH_KEEP='$$($(1)_SCAN_EXCLUDE)' \
	  SYNTH_RTL='$$($(1)_RTL)' SYNTH_SDC='$$($(1)_SDC)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	  $$(SYNTH) > $(BUILD)/$(1)/logs/synth.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(BUILD)/$(1)/synth_results.txt

$(call layout_stage,$(1),floorplan,flow/floorplan.tcl,$(BUILD)/$(1)/1_synth.v,$(BUILD)/$(1)/2_floorplan.odb,flow/macro_arrangement.tcl)
$(call layout_stage,$(1),pdn,flow/pdn.tcl,$(BUILD)/$(1)/2_floorplan.odb,$(BUILD)/$(1)/3_pdn.odb)
$(call layout_stage,$(1),scan_swap,flow/scan_swap.tcl,$(BUILD)/$(1)/3_pdn.odb,$(BUILD)/$(1)/4_scan.odb)
$(call layout_stage,$(1),place_global,flow/place_global.tcl,$(BUILD)/$(1)/4_scan.odb,$(BUILD)/$(1)/5_global.odb)
$(call layout_stage,$(1),scan_stitch,flow/scan_stitch.tcl,$(BUILD)/$(1)/5_global.odb,$(BUILD)/$(1)/6_stitch.odb)
$(BUILD)/$(1)/scan_chains.txt: $(BUILD)/$(1)/6_stitch.odb ;
$(call layout_stage,$(1),place_detail,flow/place_detail.tcl,$(BUILD)/$(1)/6_stitch.odb,$(BUILD)/$(1)/7_place.odb)
$(call layout_stage,$(1),cts,flow/cts.tcl,$(BUILD)/$(1)/7_place.odb,$(BUILD)/$(1)/8_cts.odb,$$($(1)_CLOCK_TRUNK) flow/clock_report.tcl flow/clock_trim.tcl,$$(call late_settings,$(1)))
$(call layout_stage,$(1),route,flow/route.tcl,$(BUILD)/$(1)/8_cts.odb,$(BUILD)/$(1)/9_route.odb,,$$(call late_settings,$(1)))
$(if $($(1)_ECO_HOLD_MARGIN),$(call layout_stage,$(1),eco,flow/eco.tcl,$(BUILD)/$(1)/9_route.odb,$(BUILD)/$(1)/10_eco.odb,flow/clock_report.tcl flow/clock_trim.tcl,$$(call late_settings,$(1)) \
  ECO_PASS=full ECO_OUTPUT='$(BUILD)/$(1)/10_eco.odb' ECO_SETUP_KEEP='$($(1)_ECO_SETUP_KEEP)' \
  ECO_SETUP_MARGIN='$($(1)_ECO_SETUP_MARGIN)' ECO_HOLD_MARGIN='$($(1)_ECO_HOLD_MARGIN)'))
$(1)_REPAIRED := $(if $($(1)_ECO_HOLD_MARGIN),$(BUILD)/$(1)/10_eco.odb,$(BUILD)/$(1)/9_route.odb)
$(if $($(1)_SWAP_SETUP_MARGIN),$(call layout_stage,$(1),vt_swap,flow/vt_swap.tcl,$$($(1)_REPAIRED),$(BUILD)/$(1)/10_swap.odb,$(filter %.sdc,$($(1)_SWAP_MODES)),\
  SWAP_MODES='$($(1)_SWAP_MODES)' SWAP_SETUP_MARGIN='$($(1)_SWAP_SETUP_MARGIN)' SWAP_OUTPUT='$(BUILD)/$(1)/10_swap.odb' \
  SWAP_KEEP_PINS='$($(1)_SWAP_KEEP_PINS)' \
  ECO_SETUP_KEEP='$($(1)_ECO_SETUP_KEEP)'))
$(1)_SWAPPED := $(if $($(1)_SWAP_SETUP_MARGIN),$(BUILD)/$(1)/10_swap.odb,$$($(1)_REPAIRED))
$(if $($(1)_ECO_FAST_HOLD),$(call layout_stage,$(1),eco_fast,flow/eco.tcl,$$($(1)_SWAPPED),$(BUILD)/$(1)/11_eco_fast.odb,,$$(call late_settings,$(1)) \
  ECO_PASS=fast_hold FAST_ONLY=1 ECO_OUTPUT='$(BUILD)/$(1)/11_eco_fast.odb' ECO_SETUP_KEEP='$($(1)_ECO_SETUP_KEEP)' \
  ECO_SETUP_MARGIN='$($(1)_ECO_SETUP_MARGIN)' ECO_HOLD_MARGIN='$($(1)_ECO_HOLD_MARGIN)'))
$(1)_FINISH_INPUT := $(if $($(1)_ECO_FAST_HOLD),$(BUILD)/$(1)/11_eco_fast.odb,$$($(1)_SWAPPED))
$(call layout_stage,$(1),finish,flow/finish.tcl,$$($(1)_FINISH_INPUT),$(BUILD)/$(1)/final.odb,flow/clock_report.tcl,$$(call late_settings,$(1)))
$(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v: $(BUILD)/$(1)/final.odb ;

# GDS streamed from the final DEF with the platform's layer map and cell
# layouts; a level's hardened blocks bring their own GDS
$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/final.def flow/stream_gds.py $$($(1)_BLOCK_GDS)
	@echo "$(1): GDS"
	@PLATFORM_DIR='$(PLATFORM_DIR)' DEF='$(BUILD)/$(1)/final.def' GDS='$$@' \
	  MACRO_LEFS='$$($(1)_MACRO_LEFS)' BLOCK_GDS='$$($(1)_BLOCK_GDS)' BLACK_BOXES='$$($(1)_GDS_BLACK_BOXES)' \
	  $$(STREAM) flow/stream_gds.py > $(BUILD)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/gds.log; exit 1; }

# Abstract and timing views of the routed level, for the level above: the
# abstract comes with the slow view, each corner's view from its own session
$(BUILD)/$(1)/views.stamp: $(BUILD)/$(1)/final.odb FORCE
	$$(call stamp,$$@,$$< flow/views.tcl $$(EXTRACT_SCRIPTS) $$($(1)_VIEW_SDC),$$($(1)_LIBS) $$($(1)_VIEW_PERIOD) $$($(1)_VTS))

$(BUILD)/$(1)/$(1).lef: $(BUILD)/$(1)/$(1)_ss.lib ;
$(call view_rule,$(1),ss,$$($(1)_LIBS))
$(call view_rule,$(1),tt,$$(call typical_libs,$$($(1)_VTS)))
$(call view_rule,$(1),ff,$$(call fast_libs,$$($(1)_VTS)))

.PHONY: views-$(1)
views-$(1): $(foreach corner,ss tt ff,$(BUILD)/$(1)/$(1)_$(corner).lib) $(BUILD)/$(1)/$(1).lef

# Picture of the routed level; OpenROAD draws it, since the router draws none
doc/images/$(1).png: $(BUILD)/$(1)/final.def flow/image.tcl
	@mkdir -p doc/images
	@echo "$(1): picture"
	@QT_QPA_PLATFORM=offscreen PLATFORM_DIR='$(PLATFORM_DIR)' MACRO_LEFS='$$($(1)_MACRO_LEFS)' \
	  STAGE_INPUT='$(BUILD)/$(1)/final.def' IMAGE='$$@' \
	  openroad -exit flow/image.tcl > $(BUILD)/$(1)/logs/image.log 2>&1 \
	  || { tail -20 $(BUILD)/$(1)/logs/image.log; exit 1; }

.PHONY: image-$(1)
image-$(1): doc/images/$(1).png

# global-LEVEL ends after the stitch and its incremental global placement,
# the first point at which every endpoint is constrained again
.PHONY: synth-$(1) floorplan-$(1) global-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
synth-$(1): $(BUILD)/$(1)/1_synth.v
floorplan-$(1): $(BUILD)/$(1)/3_pdn.odb
global-$(1): $(BUILD)/$(1)/6_stitch.odb
place-$(1): $(BUILD)/$(1)/7_place.odb
cts-$(1): $(BUILD)/$(1)/8_cts.odb
route-$(1): $(BUILD)/$(1)/9_route.odb
final-$(1): $(BUILD)/$(1)/final.gds
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

.PHONY: place views layout images FORCE
place: $(foreach level,$(LEVELS),place-$(level))
views: $(foreach level,$(LEVELS),$(if $($(level)_VIEW_SDC),views-$(level)))
layout: $(foreach level,$(LEVELS),final-$(level))
images: $(foreach level,$(LEVELS),image-$(level))
FORCE:

# A script of one's own on a level's database with the settings of a stage,
# for trials: make try LEVEL=rasterizer TRY_SCRIPT=FILE TRY_INPUT=ODB [TRY_STAGE=cts]
TRY_STAGE ?= cts
.PHONY: try
try:
	@mkdir -p $(dir $(TRY_LOG))
	@$(call layout_settings,$(LEVEL)) $(call late_settings,$(LEVEL)) THREADS='$(THREADS)' STAGE='$(TRY_STAGE)' \
	  STAGE_INPUT='$(TRY_INPUT)' STAGE_HOOK='$(PNR_STAGE_HOOK)' $(PNR) $(TRY_SCRIPT) > $(TRY_LOG) 2>&1 \
	  || { tail -20 $(TRY_LOG); exit 1; }
TRY_LOG ?= $(BUILD)/try/$(notdir $(basename $(TRY_SCRIPT))).log


# Setup and hold slack of every endpoint of routed level LEVEL in every mode,
# on the flow's parasitics and on sign-off's from the run in SIGNOFF_DIR
SPREAD_DIR ?= $(BUILD)/spread/$(LEVEL)
.PHONY: slack-spread
slack-spread:
	@test -n "$(SIGNOFF_DIR)" || { echo "slack-spread: SIGNOFF_DIR names no sign-off run"; exit 1; }
	@mkdir -p $(SPREAD_DIR)
	@for run in flow:slow flow:fast signoff:slow signoff:fast; do \
	  parasitics=$${run%:*}; corner=$${run#*:}; \
	  echo "$(LEVEL): $$corner corner on $$parasitics parasitics"; \
	  PLATFORM_DIR='$(PLATFORM_DIR)' THREADS='$(THREADS)' STAGE_INPUT='$(BUILD)/$(LEVEL)/final.odb' CORNER=$$corner \
	    LIBS='$($(LEVEL)_LIBS)' FAST_LIBS='$($(LEVEL)_FAST_LIBS)' SPREAD_MODES='$($(LEVEL)_SWAP_MODES)' MACRO_LEFS='$($(LEVEL)_MACRO_LEFS)' \
	    PARASITICS=$$parasitics SIGNOFF_DIR='$(SIGNOFF_DIR)' SPREAD_OUT='$(SPREAD_DIR)/'$$parasitics \
	    $(PNR) flow/slack_spread.tcl > $(SPREAD_DIR)/$$parasitics.$$corner.log 2>&1 \
	    || { tail -20 $(SPREAD_DIR)/$$parasitics.$$corner.log; exit 1; }; \
	done
	@python3 scripts/slack_spread.py --reports $(SPREAD_DIR) --modes '$(filter-out %.sdc,$($(LEVEL)_SWAP_MODES))' \
	  --signoff $(SIGNOFF_DIR) | tee $(SPREAD_DIR)/spread.txt
