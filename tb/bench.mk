# Top-level testbench: `make bench` runs every run of designs/rasterizer.json,
# `make bench-one RUN="+test=clear"` runs one

BENCH_BUILD ?= $(BUILD)/bench
BENCH_THREADS ?= 4
BENCH_DESIGN ?= designs/rasterizer.json

# Sources, top and runs come from the design description that sign-off reads
bench_query = $(shell python3 -c "import json; d = json.load(open('$(BENCH_DESIGN)')); $(1)")
BENCH_RTL := $(call bench_query,print(' '.join(d['files'])))
BENCH_FILES := $(call bench_query,print(' '.join(d['bench']['files'])))
BENCH_TOP := $(call bench_query,print(d['bench']['top']))
BENCH_PERIOD := $(call bench_query,print(d['clocks'][0]['period_ns']))
BENCH_CELLS := tb/cells/icg.sv
BENCH_BINARY := $(BENCH_BUILD)/$(BENCH_TOP)

BENCH_VERILATOR := verilator --binary --timing --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
	-j $(BENCH_THREADS) --build-jobs $(BENCH_THREADS)

.PHONY: bench bench-one bench-build

bench-build: $(BENCH_BINARY)

$(BENCH_BINARY): $(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_DESIGN) tb/bench.mk
	mkdir -p $(BENCH_BUILD)
	$(BENCH_VERILATOR) --Mdir $(BENCH_BUILD)/obj --top-module $(BENCH_TOP) -o ../$(BENCH_TOP) \
		$(BENCH_CELLS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_BUILD)/build.log 2>&1 \
		|| { tail -40 $(BENCH_BUILD)/build.log; exit 1; }

# One run: its log in build/bench/logs, passed when the last line of the bench is BENCH PASS
define bench_run
	name=$$(echo "$(1)" | sed 's/^+//; s/ +/,/g'); \
	log=$(BENCH_BUILD)/logs/$$name.log; \
	mkdir -p $(BENCH_BUILD)/logs; \
	start=$$(date +%s%N); \
	$(BENCH_BINARY) $(1) +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	code=$$?; \
	milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	seconds=$$(printf '%d.%02d' $$((milliseconds / 1000)) $$((milliseconds % 1000 / 10))); \
	last=$$(grep -v '^- ' $$log | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
		printf '%-28s PASS %6s s\n' "$$name" "$$seconds"; \
	else \
		printf '%-28s FAIL %6s s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 ERROR $$log)"; \
		false; \
	fi
endef

bench: $(BENCH_BINARY)
	@python3 -c "import json; [print(run) for run in json.load(open('$(BENCH_DESIGN)'))['bench']['plusargs']]" \
		> $(BENCH_BUILD)/runs.txt
	@failed=0; \
	while read -r run; do \
		$(call bench_run,$$run) || failed=$$((failed + 1)); \
	done < $(BENCH_BUILD)/runs.txt; \
	echo "bench: $$failed of $$(wc -l < $(BENCH_BUILD)/runs.txt) runs failed"; \
	[ $$failed -eq 0 ]

bench-one: $(BENCH_BINARY)
	@test -n "$(RUN)" || { echo 'give RUN="+test=NAME ..."'; exit 1; }
	@$(call bench_run,$(RUN))
