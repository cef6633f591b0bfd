# Column rasterizer: build, test and sign-off

SHELL := /bin/bash
.DEFAULT_GOAL := help

BUILD ?= build
SIGNOFF_JOBS ?= 8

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
	@echo "make ci         what continuous integration runs (about 20 minutes)"
	@echo "make signoff    every level from a clean build to GDS, then sign-off and the own checks"
	@echo "make handoff    the hand-off views in build/handoff"
	@echo "make checks xcheck scan-shift flat-timing ir-instances equiv   the own checks"

# Sign-off groups on the sources alone: lock, design description, bench and,
# since RTL freeze, coverage at both levels, and mutants at the top, whose draw
# covers the tile's RTL too
ci-function:
	signoff run signoff/histogram_tile.toml --only lock,design,bench,coverage -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_histogram_tile
	signoff run signoff/rasterizer.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/ci_rasterizer

# Constraints and taps of every level on its placed layout
ci-early: place views
	@for level in $(LEVELS_TOP_LAST); do \
	  signoff run signoff/$$level.toml --early $(BUILD)/$$level/7_place.def -j $(SIGNOFF_JOBS) \
	    --out $(BUILD)/signoff/early_$$level || exit 1; \
	done

ci: ci-function place equiv ci-early checks checks-selftest equiv-selftest

# Whole sign-off of each level on its final layout, tile first, the top's power
# and IR drop during the self-test, then the own checks
signoff: layout views
	status=0; \
	for level in $(LEVELS_TOP_LAST); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	signoff run signoff/rasterizer_self_test.toml --only power,ir -j $(SIGNOFF_JOBS) \
	  --out $(BUILD)/signoff/rasterizer_self_test || status=1; \
	$(MAKE) checks xcheck scan-shift flat-timing ir-instances || status=1; \
	exit $$status
