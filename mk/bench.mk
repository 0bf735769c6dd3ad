# self-checking testbench: one Verilator build, one run per entry of tb/bench_runs.json

VERILATOR       ?= verilator
BENCH_DIR       := $(BUILD)/bench
BENCH_TOP       := trunkfish_rtr_tb
BENCH_LIST      := tb/bench_runs.json
BENCH_FILES     := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(BENCH_LIST)"))["files"]))')
BENCH_BIN       := $(BENCH_DIR)/obj/V$(BENCH_TOP)
# the clock gate is a kit cell; the sign-off command brings its own model of it
BENCH_CELLS     := $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_PERIOD_NS ?= 0.909
BENCH_THREADS   ?= $(THREADS)
BENCH_RTL_LIST  ?= rtl/files.f

$(BENCH_BIN): $(BENCH_RTL_LIST) $(shell cat $(BENCH_RTL_LIST)) $(BENCH_FILES) $(BENCH_LIST)
	mkdir -p $(BENCH_DIR)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -j $(BENCH_THREADS) \
	  -Wno-lint --top-module $(BENCH_TOP) --Mdir $(BENCH_DIR)/obj -f $(BENCH_RTL_LIST) $(BENCH_CELLS) \
	  $(BENCH_FILES) \
	  > $(BENCH_DIR)/build.log 2>&1 || (tail -n 30 $(BENCH_DIR)/build.log; exit 1)

# a run passes when it prints BENCH PASS and no failure
.PHONY: bench
bench: $(BENCH_BIN)
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed 's/+//g; s/ /,/g'); \
	  start=$$(date +%s%N); \
	  $(BENCH_BIN) $$args +period_ns=$(BENCH_PERIOD_NS) > $(BENCH_DIR)/$$name.log 2>&1; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if grep -q '^BENCH PASS$$' $(BENCH_DIR)/$$name.log && \
	     ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $(BENCH_DIR)/$$name.log; then \
	    printf '%-28s pass  %6d ms\n' "$$name" "$$ms"; \
	  else \
	    printf '%-28s FAIL  %6d ms  (%s)\n' "$$name" "$$ms" "$(BENCH_DIR)/$$name.log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log || true; \
	done < <(python3 -c 'import json; [print(a) for a in json.load(open("$(BENCH_LIST)"))["plusargs"]]'); \
	test $$failed -eq 0

TEST_TARGETS += bench
