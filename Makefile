# Column rasterizer: build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF_JOBS ?= 8
SIGNOFF_FLAGS ?=

-include tools/tools.mk
-include flow/flow.mk
-include tb/bench.mk
-include scripts/checks.mk
-include scripts/handoff.mk
-include tools/eqcheck.mk

LEVELS_TOP_LAST := histogram_tile rasterizer

.PHONY: help ci ci-function ci-early signoff signoff-levels

help:
	@echo "make bench      testbench runs on the RTL"
	@echo "make place      both levels to detailed placement"
	@echo "make layout     both levels to GDS"
	@echo "make ci         what continuous integration runs (about 17 minutes on 12 cores)"
	@echo "make signoff    every level from a clean build to GDS, then sign-off and the own checks"
	@echo "make handoff    the hand-off views in build/handoff"
	@echo "make checks checks-vt xcheck scan-shift flat-timing ir-instances equiv   the own checks"
	@echo "make hold-cells the top's hold cells by the endpoint that each serves"
	@echo "make power-window   each power window inside the steady part of its run"
	@echo "make slack-spread LEVEL=rasterizer SIGNOFF_DIR=DIR   endpoint slack, flow against sign-off"

# CI runs in two lanes at fixed thread counts. The top's sign-off groups, whose
# mutant runs take most of the time, run beside all the rest, which takes one
# part at a time in the second job slot.
CI_TOP_JOBS ?= 8
CI_JOBS ?= 4

.PHONY: ci-function-histogram_tile ci-function-rasterizer ci-layout

ci:
	@$(MAKE) --no-print-directory -j 2 --output-sync=target THREADS=$(CI_JOBS) SIGNOFF_JOBS=$(CI_JOBS) \
	  CHECKS_THREADS=$(CI_JOBS) ci-function-rasterizer ci-layout

# Sign-off groups on the sources alone: lock, design description, bench and,
# since RTL freeze, coverage at both levels, and mutants at the top, whose draw
# covers the tile's RTL too
ci-function:
	@$(MAKE) --no-print-directory -j 2 --output-sync=target ci-function-histogram_tile ci-function-rasterizer

ci-function-histogram_tile:
	signoff run signoff/histogram_tile.toml --only lock,design,bench,coverage -j $(CI_JOBS) \
	  --out $(BUILD)/signoff/ci_histogram_tile

ci-function-rasterizer:
	signoff run signoff/rasterizer.toml --only lock,design,bench,coverage,mutants -j $(CI_TOP_JOBS) \
	  --out $(BUILD)/signoff/ci_rasterizer

ci-layout: ci-function-histogram_tile place equiv ci-early checks checks-selftest equiv-selftest

# The own checks read the placed levels, and the threshold check the routed ones
checks checks-selftest: | place
checks-vt: | layout

# Constraints and taps of every level on its placed layout
ci-early: place views
	@for level in $(LEVELS_TOP_LAST); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/7_place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/early_$$level || exit 1; \
	done

# Whole sign-off of both levels side by side (the top reads the tile's views,
# not its sign-off), then the top's power and IR drop during the self-test
# beside the own checks of both levels and the top's hold cell classification
.PHONY: signoff-tile signoff-top signoff-self-test signoff-checks

signoff: layout views
	@status=0; \
	$(MAKE) --no-print-directory -k -j 2 signoff-tile signoff-top || status=1; \
	$(MAKE) --no-print-directory -k -j 2 signoff-self-test signoff-checks || status=1; \
	exit $$status

signoff-tile: layout views
	signoff run signoff/histogram_tile.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/histogram_tile

# The IR feed points follow the top's DEF, so they are written again from it
signoff-top: layout views signoff/rasterizer_bumps.toml
	signoff run signoff/rasterizer.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/rasterizer

signoff-self-test: layout views signoff/rasterizer_bumps.toml
	signoff run signoff/rasterizer_self_test.toml --only power,ir -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/rasterizer_self_test

signoff-checks:
	@status=0; \
	$(MAKE) --no-print-directory checks checks-vt xcheck scan-shift flat-timing ir-instances || status=1; \
	$(MAKE) --no-print-directory hold-cells hold-cells-selftest || status=1; \
	$(MAKE) --no-print-directory power-window power-window-selftest || status=1; \
	exit $$status
