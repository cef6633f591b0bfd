# Unit testbenches and lint: make -f tests/units/units.mk units (from the repository root)

UNITS_BUILD ?= build/units
UNITS_THREADS ?= 2
UNITS_SEEDS ?= 1 2 3
UNITS_TILE_BINS ?= 256 128 200 131

UNITS_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-ZERODLY -j $(UNITS_THREADS) --build-jobs $(UNITS_THREADS)
UNITS_LINT := verilator --lint-only -Wall tests/units/lint.vlt
UNITS_COMMON := rtl/rasterizer_pkg.sv tests/units/icg_model.sv rtl/clock_gate.sv rtl/sync_bit.sv
UNITS_MODULES := histogram_tile jtag_tap mbist status_counters

.PHONY: units units-lint units-histogram_tile units-jtag_tap units-mbist units-status_counters

units: units-lint units-histogram_tile units-jtag_tap units-mbist units-status_counters

# Lint, each module on its own
units-lint:
	for module in $(UNITS_MODULES); do \
	  $(UNITS_LINT) $(UNITS_COMMON) rtl/$$module.sv --top-module $$module || exit 1; \
	done

# Each run starts from a random register state and must print its PASS line
define units_run
	for seed in $(UNITS_SEEDS); do \
	  $(1) +verilator+quiet +verilator+rand+reset+2 +verilator+seed+$$seed +seed=$$seed \
	    > $(2)/seed_$$seed.log 2>&1; \
	  cat $(2)/seed_$$seed.log; \
	  tests/units/passed.sh $(3) $(2)/seed_$$seed.log || exit 1; \
	done
endef

# Tile at several BINS values, each from its own copy of the package
define units_tile_variant
$(UNITS_BUILD)/bins_$(1)/rasterizer_pkg.sv: rtl/rasterizer_pkg.sv
	mkdir -p $$(@D)
	sed 's/localparam int BINS = [0-9]*;/localparam int BINS = $(1);/' $$< > $$@
	grep -q 'localparam int BINS = $(1);' $$@

$(UNITS_BUILD)/bins_$(1)/histogram_tile_tb: $(UNITS_BUILD)/bins_$(1)/rasterizer_pkg.sv tests/units/icg_model.sv \
		rtl/clock_gate.sv rtl/histogram_tile.sv tests/units/histogram_tile_tb.sv
	$(UNITS_VERILATOR) --Mdir $$(@D)/obj --top-module histogram_tile_tb -o ../histogram_tile_tb $$^

.PHONY: units-histogram_tile-$(1)
units-histogram_tile: units-histogram_tile-$(1)
units-histogram_tile-$(1): $(UNITS_BUILD)/bins_$(1)/histogram_tile_tb
	$$(call units_run,$$<,$(UNITS_BUILD)/bins_$(1),histogram_tile_tb)
endef

$(foreach bins,$(UNITS_TILE_BINS),$(eval $(call units_tile_variant,$(bins))))

# The other units
define units_bench
$(UNITS_BUILD)/$(1)/$(1)_tb: $(UNITS_COMMON) rtl/$(1).sv tests/units/$(1)_tb.sv
	mkdir -p $$(@D)
	$(UNITS_VERILATOR) --Mdir $$(@D)/obj --top-module $(1)_tb -o ../$(1)_tb $$^

units-$(1): $(UNITS_BUILD)/$(1)/$(1)_tb
	$$(call units_run,$$<,$(UNITS_BUILD)/$(1),$(1)_tb)
endef

$(foreach module,jtag_tap mbist status_counters,$(eval $(call units_bench,$(module))))

# Buffer, read path and drain: corner_buffer, broadcast and drain_merge alone, then the read path
# (read_sequencer with the three others and eight behavioural tiles) at several BINS values
TOP_B_BUILD := $(UNITS_BUILD)/top_b
TOP_B_SEEDS ?= 1 2
TOP_B_BINS ?= 256 128 200
TOP_B_VERILATOR := $(UNITS_VERILATOR) --x-initial unique --x-assign unique
TOP_B_RUN := +verilator+quiet +verilator+rand+reset+2
TOP_B_DRAIN_RUNS := +length=256,+ready=100,+measure +length=1,+ready=100,+measure +length=100,+ready=100,+measure \
	+length=1,+ready=60 +length=200,+ready=85,+groups=80 +length=9,+ready=30
TOP_B_READ_RUNS := +length=256,+ready=100,+batches=4,+measure,+virus +length=1,+ready=70,+batches=2 \
	+length=64,+ready=60,+batches=3 +length=200,+ready=80,+batches=3 +length=256,+ready=50,+batches=3 \
	+length=0,+ready=90,+batches=6,+write=60

# $(1) bench, $(2) binary, $(3) runs (comma-separated plusargs), $(4) log folder
define top_b_runs
	set -o pipefail; for seed in $(TOP_B_SEEDS); do for run in $(3); do \
	  log=$(4)/$$(echo "$$run" | tr -d '+' | tr ',=' '__')_seed_$$seed.log; \
	  $(2) $(TOP_B_RUN) +verilator+seed+$$seed $$(echo "$$run" | tr ',' ' ') > $$log 2>&1; \
	  tail -n 3 $$log | grep -v '^-'; \
	  tests/units/passed.sh $(1) $$log || exit 1; \
	done; done
endef

.PHONY: units-top_b units-lint-top_b units-corner_buffer units-broadcast units-drain_merge units-read_sequencer
units: units-top_b
units-top_b: units-lint-top_b units-corner_buffer units-broadcast units-drain_merge units-read_sequencer

# Lint, the macro taken as the kit's stub
units-lint-top_b:
	for module in corner_buffer read_sequencer broadcast drain_merge; do \
	  $(UNITS_LINT) tests/units/corner_buffer_lint.vlt $(UNITS_COMMON) rtl/sram_256x256.sv \
	    $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.sv rtl/$$module.sv --top-module $$module || exit 1; \
	done

$(TOP_B_BUILD)/corner_buffer/corner_buffer_tb: rtl/rasterizer_pkg.sv rtl/clock_gate.sv rtl/sram_256x256.sv \
		rtl/corner_buffer.sv tests/units/sram_256x256_macro.sv tests/units/icg_model.sv tests/units/corner_buffer_tb.sv
	mkdir -p $(@D)
	$(TOP_B_VERILATOR) --Mdir $(@D)/obj --top-module corner_buffer_tb -o ../corner_buffer_tb $^

units-corner_buffer: $(TOP_B_BUILD)/corner_buffer/corner_buffer_tb
	$(call top_b_runs,corner_buffer_tb,$<,+run,$(<D))

$(TOP_B_BUILD)/broadcast/broadcast_tb: rtl/rasterizer_pkg.sv rtl/broadcast.sv tests/units/broadcast_tb.sv
	mkdir -p $(@D)
	$(TOP_B_VERILATOR) --Mdir $(@D)/obj --top-module broadcast_tb -o ../broadcast_tb $^

units-broadcast: $(TOP_B_BUILD)/broadcast/broadcast_tb
	$(call top_b_runs,broadcast_tb,$<,+run,$(<D))

$(TOP_B_BUILD)/drain_merge/drain_merge_tb: rtl/rasterizer_pkg.sv rtl/clock_gate.sv rtl/drain_merge.sv \
		tests/units/icg_model.sv tests/units/drain_merge_tb.sv
	mkdir -p $(@D)
	$(TOP_B_VERILATOR) --Mdir $(@D)/obj --top-module drain_merge_tb -o ../drain_merge_tb $^

units-drain_merge: $(TOP_B_BUILD)/drain_merge/drain_merge_tb
	$(call top_b_runs,drain_merge_tb,$<,$(TOP_B_DRAIN_RUNS),$(<D))

# Read path at one BINS value, from its own copy of the package
define top_b_read_variant
$(TOP_B_BUILD)/read_path_$(1)/rasterizer_pkg.sv: rtl/rasterizer_pkg.sv
	mkdir -p $$(@D)
	sed 's/localparam int BINS = [0-9]*;/localparam int BINS = $(1);/' $$< > $$@
	grep -q 'localparam int BINS = $(1);' $$@

$(TOP_B_BUILD)/read_path_$(1)/read_sequencer_tb: $(TOP_B_BUILD)/read_path_$(1)/rasterizer_pkg.sv rtl/clock_gate.sv \
		rtl/sram_256x256.sv rtl/corner_buffer.sv rtl/read_sequencer.sv rtl/broadcast.sv rtl/drain_merge.sv \
		tests/units/sram_256x256_macro.sv tests/units/icg_model.sv tests/units/read_sequencer_tile.sv \
		tests/units/read_sequencer_tb.sv
	$(TOP_B_VERILATOR) --Mdir $$(@D)/obj --top-module read_sequencer_tb -o ../read_sequencer_tb $$^

.PHONY: units-read_sequencer-$(1)
units-read_sequencer: units-read_sequencer-$(1)
units-read_sequencer-$(1): $(TOP_B_BUILD)/read_path_$(1)/read_sequencer_tb
	$$(call top_b_runs,read_sequencer_tb,$$<,$$(TOP_B_READ_RUNS),$$(<D))
endef

$(foreach bins,$(TOP_B_BINS),$(eval $(call top_b_read_variant,$(bins))))

# Acquisition side and write control: write_control alone, the input link (reset_control, acq_input
# and async_fifo) under both resets, and lint of each unit and of the whole top
TOP_A_BUILD := $(UNITS_BUILD)/top_a
TOP_A_LINK := rtl/reset_sync.sv rtl/reset_control.sv rtl/acq_input.sv rtl/async_fifo.sv
TOP_A_TOP := rtl/rasterizer_pkg.sv rtl/clock_gate.sv rtl/sync_bit.sv $(TOP_A_LINK) rtl/sram_256x256.sv \
	rtl/write_control.sv rtl/corner_buffer.sv rtl/read_sequencer.sv rtl/broadcast.sv rtl/histogram_tile.sv \
	rtl/drain_merge.sv rtl/mbist.sv rtl/status_counters.sv rtl/jtag_tap.sv rtl/rasterizer.sv

.PHONY: units-top_a units-lint-top_a units-write_control units-async_fifo
units: units-top_a
units-top_a: units-lint-top_a units-write_control units-async_fifo

units-lint-top_a:
	for module in reset_sync reset_control acq_input async_fifo write_control; do \
	  $(UNITS_LINT) $(UNITS_COMMON) $(TOP_A_LINK) rtl/write_control.sv --top-module $$module || exit 1; \
	done
	$(UNITS_LINT) tests/units/corner_buffer_lint.vlt tests/units/rasterizer_lint.vlt tests/units/icg_model.sv \
	  $(FLOW_HOME)/platforms/asap7/verilog/fakeram7_256x256.sv $(TOP_A_TOP) --top-module rasterizer

$(TOP_A_BUILD)/write_control/write_control_tb: $(UNITS_COMMON) rtl/write_control.sv tests/units/write_control_tb.sv
	mkdir -p $(@D)
	$(UNITS_VERILATOR) --Mdir $(@D)/obj --top-module write_control_tb -o ../write_control_tb $^

units-write_control: $(TOP_A_BUILD)/write_control/write_control_tb
	$(call units_run,$<,$(<D),write_control_tb)

$(TOP_A_BUILD)/async_fifo/async_fifo_tb: $(UNITS_COMMON) $(TOP_A_LINK) tests/units/async_fifo_tb.sv
	mkdir -p $(@D)
	$(UNITS_VERILATOR) --Mdir $(@D)/obj --top-module async_fifo_tb -o ../async_fifo_tb $^

units-async_fifo: $(TOP_A_BUILD)/async_fifo/async_fifo_tb
	$(call units_run,$<,$(<D),async_fifo_tb)

# Mutants of the tile drain and of the STATUS_CLEAR units, each of which must fail
# its unit bench (about 20 minutes; outside CI)
.PHONY: units-mutants
units-mutants:
	UNITS_BUILD=$(UNITS_BUILD) tests/cases/tile_drain_mutants/run.sh
	tests/cases/status_clear_mutants/units_on_mutants.sh $(UNITS_BUILD)/status_clear_mutants

# Core-to-TAP crossings: mbist, corner_buffer and status_counters against jtag_tap, every bit on its
# own skew and every synchronizer able to go metastable (tests/units/sync_bit_meta.sv)
TAP_CROSSING_BUILD := $(UNITS_BUILD)/tap_crossing
TAP_CROSSING_SOURCES := rtl/rasterizer_pkg.sv tests/units/icg_model.sv rtl/clock_gate.sv tests/units/sync_bit_meta.sv \
	rtl/sram_256x256.sv tests/units/sram_256x256_macro.sv rtl/mbist.sv rtl/corner_buffer.sv rtl/status_counters.sv \
	rtl/jtag_tap.sv tests/units/tap_crossing_tb.sv

.PHONY: units-tap_crossing units-crossing-mutants
units: units-tap_crossing

$(TAP_CROSSING_BUILD)/tap_crossing_tb: $(TAP_CROSSING_SOURCES)
	mkdir -p $(@D)
	$(UNITS_VERILATOR) --Mdir $(@D)/obj --top-module tap_crossing_tb -o ../tap_crossing_tb $^

units-tap_crossing: $(TAP_CROSSING_BUILD)/tap_crossing_tb
	$(call units_run,$<,$(<D),tap_crossing_tb)

# Mutants that bring back parts of the old crossing faults, each of which must fail the bench
# (about 9 minutes; outside CI)
units-crossing-mutants:
	tests/cases/crossing_mutants/run.sh $(UNITS_BUILD)/crossing_mutants

# Memory self-test start swept against the offer of a one-waveform batch, on the whole top
# (about 2 minutes; outside CI). tests/cases/self_test_race/run.sh runs it on a mutant too.
SELF_TEST_RACE_BUILD := $(UNITS_BUILD)/self_test_race
SELF_TEST_RACE_SEEDS ?= 1
SELF_TEST_RACE_THREADS ?= 4
SELF_TEST_RACE_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('designs/rasterizer.json'))['files']))")
SELF_TEST_RACE_VERILATOR := verilator --binary --timing --timescale 1ns/1ps --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY -j $(SELF_TEST_RACE_THREADS) --build-jobs $(SELF_TEST_RACE_THREADS)

.PHONY: units-self_test_race

$(SELF_TEST_RACE_BUILD)/self_test_race_tb: tb/cells/icg.sv $(SELF_TEST_RACE_RTL) tb/fakeram7_256x256.sv \
		tests/units/self_test_race_tb.sv
	mkdir -p $(@D)
	$(SELF_TEST_RACE_VERILATOR) --Mdir $(@D)/obj --top-module self_test_race_tb -o ../self_test_race_tb $^

units-self_test_race: UNITS_SEEDS = $(SELF_TEST_RACE_SEEDS)
units-self_test_race: $(SELF_TEST_RACE_BUILD)/self_test_race_tb
	$(call units_run,$<,$(<D),self_test_race_tb)
