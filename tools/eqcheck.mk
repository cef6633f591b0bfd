# Equivalence of each level's placed netlist against its RTL, with eqcheck.
# eqcheck refuses a path through a symbolic link, so everything it reads lies
# in the real build folder, one level below the folder it runs in.

EQUIV_EXE ?= eqcheck
EQUIV_THREADS := 4
EQUIV_DIR := $(shell realpath -m $(BUILD))/equiv
EQUIV_LEVELS := histogram_tile rasterizer

# Scan outputs leave both sides. At the top the tiles' scan inputs are tied
# low in the netlist, as the RTL ties them: with scan_en held low the tile
# never reads them, which its own proof shows.
EQUIV_DROP_OUTPUTS := scan_out
rasterizer_EQUIV_TIES := histogram_tile/scan_in

equiv_comma := ,
equiv_quote = $(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(1)))

# Job file $(4) of level $(1) for netlist $(2), with report and log named $(3)
define equiv_job
@sed -e "s|@NETLIST@|$(2)|" -e "s|@NAME@|$(3)|" \
	  -e "s|@LIBERTY@|$(call equiv_quote,$($(1)_SYNTH_LIBS))|" tools/eqcheck/$(1).yaml > $(4)
endef

define equiv_rules

# Reference: the RTL as word-level cells, blocks and SRAMs as boxes
$(EQUIV_DIR)/$(1)/in/ref.v: $$($(1)_RTL) flow/flow.mk flow/$(1).mk tools/eqcheck.mk
	@mkdir -p $$(@D)
	@echo "$(1): equivalence reference"
	@$(SYNTH_EXE) ref --top $(1) --threads $(EQUIV_THREADS) $$(addprefix --lib ,$$($(1)_SYNTH_LIBS)) \
	  $$(addprefix --blackbox ,$$($(1)_BLACKBOXES)) $$(addprefix --remove-port ,$(EQUIV_DROP_OUTPUTS)) \
	  --findings $$@.findings -o $$@ $$($(1)_RTL) > $(EQUIV_DIR)/$(1)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/$(1)/ref.log; exit 1; }

# Hints: the stages that the flow's synthesis keeps, copied beside the other
# inputs. Hints guide the search and are never believed.
$(EQUIV_DIR)/$(1)/in/$(1)/stages/hints.lec: $(BUILD)/$(1)/1_synth.v
	@echo "$(1): hints from synthesis"
	@rm -rf $$(@D) && mkdir -p $$(@D) && cp -r $(BUILD)/$(1)/stages/. $$(@D)/
	@test -s $$@ || { echo "$(1): synthesis kept no stages in $(BUILD)/$(1)/stages"; exit 1; }

# Placed netlist without taps, then the copy that is compared
$(EQUIV_DIR)/$(1)/in/place.v: $(BUILD)/$(1)/7_place.odb tools/eqcheck/write_netlist.tcl
	@mkdir -p $$(@D)
	@echo "$(1): placed netlist"
	@EQUIV_DB='$$<' EQUIV_NETLIST='$$@' $$(PNR) tools/eqcheck/write_netlist.tcl \
	  > $(EQUIV_DIR)/$(1)/netlist.log 2>&1 || { tail -20 $(EQUIV_DIR)/$(1)/netlist.log; exit 1; }

$(EQUIV_DIR)/$(1)/in/compare.v: $(EQUIV_DIR)/$(1)/in/place.v tools/eqcheck/compare_copy.py
	@python3 tools/eqcheck/compare_copy.py --top $(1) $$(addprefix --drop-output ,$(EQUIV_DROP_OUTPUTS)) \
	  $$(addprefix --tie-low ,$$($(1)_EQUIV_TIES)) $$< $$@

$(EQUIV_DIR)/$(1)/job.yaml: tools/eqcheck/$(1).yaml FORCE
	@mkdir -p $$(@D)
	$$(call equiv_job,$(1),in/compare.v,report,$$@)

# Only exit 0 passes: 1 is a difference, 2 no answer (a spent budget among
# them), 3 to 5 an input refused or a run that could not start
.PHONY: equiv-$(1)
equiv-$(1): $(EQUIV_DIR)/$(1)/job.yaml $(EQUIV_DIR)/$(1)/in/ref.v $(EQUIV_DIR)/$(1)/in/compare.v \
  $(EQUIV_DIR)/$(1)/in/$(1)/stages/hints.lec
	@echo "$(1): equivalence"
	@cd $(EQUIV_DIR)/$(1) && start=$$$$(date +%s); \
	  $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$$$?; \
	  grep -h 'Verdict:' run.log | sed 's/^.*Verdict: /$(1): /'; \
	  echo "$(1): exit $$$$status after $$$$(( $$$$(date +%s) - start )) s, log $(EQUIV_DIR)/$(1)/run.log"; \
	  [ $$$$status -eq 0 ] || exit 1; \
	  grep -q 'Verdict: EQUIVALENT (exit 0)' run.log || { echo "$(1): exit 0 without a verdict of equivalence"; exit 1; }

endef

$(foreach level,$(EQUIV_LEVELS),$(eval $(call equiv_rules,$(level))))

.PHONY: equiv equiv-selftest
equiv: $(foreach level,$(EQUIV_LEVELS),equiv-$(level))

# Self-test: the tile's job, which passes on the placed netlist, has to find
# one gate swapped in a copy of it (exit 1)
$(EQUIV_DIR)/histogram_tile/in/swapped.v: $(EQUIV_DIR)/histogram_tile/in/compare.v tests/cases/equiv/swap_gate.py
	@python3 tests/cases/equiv/swap_gate.py $< $@

equiv-selftest: equiv-histogram_tile $(EQUIV_DIR)/histogram_tile/in/swapped.v
	$(call equiv_job,histogram_tile,in/swapped.v,selftest,$(EQUIV_DIR)/histogram_tile/selftest.yaml)
	@echo "histogram_tile: equivalence on a swapped gate"
	@cd $(EQUIV_DIR)/histogram_tile && \
	  $(EQUIV_EXE) --config selftest.yaml > selftest_run.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' selftest_run.log | sed 's/^.*Verdict: /histogram_tile: /'; \
	  if [ $$status -eq 1 ]; then \
	    echo "equiv-selftest: passed, the swapped gate is found"; \
	  else \
	    echo "equiv-selftest: failed, exit $$status where 1 was due"; exit 1; \
	  fi

# A mutant of the corner-turn buffer against the RTL, the unit alone with the
# SRAMs as library cells. EQUIV_MUTANT names its patch.
EQUIV_MUTANT ?= tests/cases/mutants/21_capture_holding.patch
EQUIV_MUTANT_DIR := $(EQUIV_DIR)/corner_buffer_mutant
EQUIV_UNIT_RTL := rtl/rasterizer_pkg.sv rtl/clock_gate.sv rtl/sram_256x256.sv rtl/corner_buffer.sv

.PHONY: equiv-mutant
equiv-mutant: $(EQUIV_MUTANT) $(EQUIV_UNIT_RTL) tools/eqcheck/corner_buffer_mutant.yaml tools/eqcheck/mutant_synth.tcl
	@rm -rf $(EQUIV_MUTANT_DIR) && mkdir -p $(EQUIV_MUTANT_DIR)/in
	@cp -r rtl $(EQUIV_MUTANT_DIR)/in/ && patch -s -d $(EQUIV_MUTANT_DIR)/in -p1 < $(EQUIV_MUTANT)
	@echo "corner_buffer: equivalence reference"
	@$(SYNTH_EXE) ref --top corner_buffer --threads $(EQUIV_THREADS) $(addprefix --lib ,$(rasterizer_SYNTH_LIBS)) \
	  --findings $(EQUIV_MUTANT_DIR)/in/ref.v.findings -o $(EQUIV_MUTANT_DIR)/in/ref.v $(EQUIV_UNIT_RTL) \
	  > $(EQUIV_MUTANT_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_MUTANT_DIR)/ref.log; exit 1; }
	@echo "corner_buffer: synthesis of $(notdir $(EQUIV_MUTANT))"
	@SYNTH_TOP=corner_buffer SYNTH_THREADS=$(EQUIV_THREADS) SYNTH_LIBS='$(rasterizer_SYNTH_LIBS)' \
	  SYNTH_RTL='$(addprefix $(EQUIV_MUTANT_DIR)/in/,$(EQUIV_UNIT_RTL))' SYNTH_OUT=$(EQUIV_MUTANT_DIR)/in \
	  $(SYNTH_EXE) tools/eqcheck/mutant_synth.tcl > $(EQUIV_MUTANT_DIR)/synth.log 2>&1 \
	  || { tail -20 $(EQUIV_MUTANT_DIR)/synth.log; exit 1; }
	@sed -e "s|@LIBERTY@|$(call equiv_quote,$(rasterizer_SYNTH_LIBS))|" tools/eqcheck/corner_buffer_mutant.yaml \
	  > $(EQUIV_MUTANT_DIR)/job.yaml
	@echo "corner_buffer: equivalence of $(notdir $(EQUIV_MUTANT))"
	@cd $(EQUIV_MUTANT_DIR) && start=$$(date +%s); \
	  $(EQUIV_EXE) --config job.yaml > run.log 2>&1; status=$$?; \
	  grep -h 'Verdict:' run.log | sed 's/^.*Verdict: /corner_buffer: /'; \
	  echo "corner_buffer: exit $$status after $$(( $$(date +%s) - start )) s, log $(EQUIV_MUTANT_DIR)/run.log"; \
	  [ $$status -eq 0 ] || exit 1; \
	  grep -q 'Verdict: EQUIVALENT (exit 0)' run.log || { echo "corner_buffer: exit 0 without a verdict of equivalence"; exit 1; }
