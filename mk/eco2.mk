# release 1.4: the ring node fix as a small ECO on the routed 1.3 database
#
# eco/ring_node.patch and eco/ring_tb.patch are applied on top of the 1.3 patches to copies
# under build/eco2/src.

ECO2          := $(BUILD)/eco2
ECO2_SRC      := $(ECO2)/src
ECO2_PATCHES  := $(ECO1_PATCHES) eco/ring_node.patch eco/ring_tb.patch
ECO2_RTL_LIST := $(ECO2_SRC)/files.f

.PHONY: eco2-src eco2-bench eco2-bench-eco1 eco2-synth

eco2-src: $(ECO2_SRC)/.applied

$(ECO2_SRC)/.applied: $(ECO2_PATCHES) rtl/files.f $(wildcard rtl/*.sv tb/*.sv tb/*.json tb/models/*.sv)
	rm -rf $(ECO2_SRC) && mkdir -p $(ECO2_SRC)
	cp -r rtl tb $(ECO2_SRC)/
	for patch in $(ECO2_PATCHES); do test -s $$patch || continue; patch -p1 --quiet --no-backup-if-mismatch -d $(ECO2_SRC) < $$patch || exit 1; done
	sed 's|^rtl/|$(ECO2_SRC)/rtl/|' $(RTL_LIST) > $(ECO2_RTL_LIST)
	touch $@

# the 1.4 testbench on the 1.4 RTL, and on the 1.3 RTL, where the ring abort run must fail
ECO2_BENCH_LIST  := $(ECO2_SRC)/tb/bench_runs.json
ECO2_BENCH_FILES  = $$(python3 -c 'import json; print(" ".join("$(ECO2_SRC)/" + f for f in json.load(open("$(ECO2_BENCH_LIST)"))["files"]))')

eco2-bench: eco2-src
	$(MAKE) bench BENCH_DIR=$(ECO2)/bench BENCH_LIST=$(ECO2_BENCH_LIST) BENCH_RTL_LIST=$(ECO2_RTL_LIST) \
	  BENCH_FILES="$(ECO2_BENCH_FILES)"

eco2-bench-eco1: eco2-src eco1-src
	$(MAKE) bench BENCH_DIR=$(ECO2)/bench_eco1 BENCH_LIST=$(ECO2_BENCH_LIST) BENCH_RTL_LIST=$(ECO1_RTL_LIST) \
	  BENCH_FILES="$(ECO2_BENCH_FILES)"

# synthesis of the 1.4 RTL with the frozen script and constraints
ECO2_SYNTH_DIR := $(ECO2)/synth

eco2-synth: eco2-src $$(REMOVED_CELLS)
	$(MAKE) synth SYNTH_DIR=$(ECO2_SYNTH_DIR) RTL_LIST=$(ECO2_RTL_LIST)
