# ECO 1 on release 1.1 (STATUS_CLEAR and the IDCODE version): the patch in eco/
# applied to a copy of the sources, the copy's synthesis as the reference
# netlist, and the ECO stage on release 1.1's routed top

ECO_DIR := $(BUILD)/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_PATCH := eco/status_clear.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv constraints/*.sdc)) designs/rasterizer.json

# The copy: sources, testbench, constraints and design description as released,
# with the patch applied, and the description's paths pointing into the copy
$(ECO_DIR)/src.stamp: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCH),$(ECO_SRC))

$(ECO_SRC)/designs/rasterizer.json: $(ECO_DIR)/src.stamp
	@echo "eco1: patched copy"
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	@cp -r rtl tb constraints designs $(ECO_SRC)/
	@patch -s -p1 -d $(ECO_SRC) < $(ECO_PATCH)
	@sed -i -E 's#"(rtl|tb)/#"$(ECO_SRC)/\1/#' $@

ECO_RTL := $(addprefix $(ECO_SRC)/,$(rasterizer_RTL))
ECO_SDC := $(ECO_SRC)/$(rasterizer_SDC)

# Reference netlist of the change, from the same synthesis settings as the top
$(ECO_DIR)/synth.stamp: $(ECO_SRC)/designs/rasterizer.json FORCE
	$(call stamp,$@,$(ECO_RTL) $(ECO_SDC) $(ECO_SRC)/$(rasterizer_SDC_DEPS) tools/synth.tcl,\
	  $(rasterizer_SYNTH_LIBS) $(DONT_USE) $(rasterizer_BLACKBOXES) $(rasterizer_RESETS) $(rasterizer_SCAN_EXCLUDE) $(SYNTH_EFFORT))

$(ECO_DIR)/1_synth.v: $(ECO_DIR)/synth.stamp
	@mkdir -p $(ECO_DIR)/logs
	@echo "eco1: synthesis"
	@SYNTH_TOP='rasterizer' SYNTH_OUT='$(ECO_DIR)' SYNTH_THREADS='$(THREADS)' \
	  SYNTH_LIBS='$(rasterizer_SYNTH_LIBS)' SYNTH_DONT_USE='$(DONT_USE) SDF*' \
	  SYNTH_BLACKBOXES='$(rasterizer_BLACKBOXES)' SYNTH_RESETS='$(rasterizer_RESETS)' SYNTH_KEEP='$(rasterizer_SCAN_EXCLUDE)' \
	  SYNTH_RTL='$(ECO_RTL)' SYNTH_SDC='$(ECO_SDC)' SYNTH_EFFORT='$(SYNTH_EFFORT)' \
	  $(SYNTH) > $(ECO_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/synth.log; exit 1; }
	@grep -E '^(cells|registers|area) ' $(ECO_DIR)/synth_results.txt

.PHONY: eco1-src eco1-synth
eco1-src: $(ECO_SRC)/designs/rasterizer.json
eco1-synth: $(ECO_DIR)/1_synth.v

# Sign-off's extraction of release 1.1's top, which the ECO stage starts from
ECO_START_SIGNOFF := $(BUILD)/signoff/eco1_start
ECO_SPEF := $(ECO_START_SIGNOFF)/parasitics/SS.spef

$(ECO_SPEF): $(BUILD)/rasterizer/final.def $(BUILD)/rasterizer/final.gds
	signoff run signoff/rasterizer.toml --only parasitics -j $(SIGNOFF_JOBS) --out $(ECO_START_SIGNOFF)

# The ECO stage on release 1.1's routed database, with the copy's constraints.
# It rereads nothing of the release's scripts but flow/read.tcl.
$(BUILD)/rasterizer/eco1.stamp: $(ECO_SRC)/designs/rasterizer.json $(ECO_SPEF)
$(eval $(call layout_stage,rasterizer,eco1,flow/eco1.tcl,$(BUILD)/rasterizer/final.odb,$(ECO_DIR)/final.odb,\
  $(ECO_SDC) $(ECO_SRC)/$(rasterizer_SDC_DEPS) $(ECO_SPEF) $(BUILD)/rasterizer/scan_chains.txt,\
  $(call late_settings,rasterizer) SDC='$(ECO_SDC)' BUILD_DIR='$(ECO_DIR)' ECO_DIR='$(ECO_DIR)' \
  ECO_SPEF='$(ECO_SPEF)' SCAN_LISTING='$(BUILD)/rasterizer/scan_chains.txt' \
  ECO_SETUP_MARGIN='$(rasterizer_ECO_SETUP_MARGIN)' ECO_HOLD_MARGIN='$(rasterizer_ECO_HOLD_MARGIN)'))
$(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_DIR)/scan_chains.txt: $(ECO_DIR)/final.odb ;

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def flow/stream_gds.py $(rasterizer_BLOCK_GDS)
	@echo "eco1: GDS"
	@PLATFORM_DIR='$(PLATFORM_DIR)' DEF='$(ECO_DIR)/final.def' GDS='$@' \
	  MACRO_LEFS='$(rasterizer_MACRO_LEFS)' BLOCK_GDS='$(rasterizer_BLOCK_GDS)' BLACK_BOXES='$(rasterizer_GDS_BLACK_BOXES)' \
	  $(STREAM) flow/stream_gds.py > $(ECO_DIR)/logs/gds.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/gds.log; exit 1; }

.PHONY: eco1
eco1: $(ECO_DIR)/1_synth.v $(ECO_DIR)/final.gds

# The ECO stage has a hook of its own, so that the release's stages keep theirs
$(BUILD)/rasterizer/eco1.stamp $(ECO_DIR)/final.odb: private PNR_STAGE_HOOK = $(PNR_ECO_STAGE_HOOK)
