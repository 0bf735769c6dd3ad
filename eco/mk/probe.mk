# probe of ring node fault L9, outside the bench

PROBE           := $(BUILD)/probe
PROBE_PATCH     := tests/ring_abort_probe.patch
PROBE_SRC       := $(PROBE)/src
PROBE_FIXED_RTL := $(PROBE)/fixed_rtl
PROBE_RUN       := +test=ring_abort
PROBE_RAISE     := assign raise = holding & ~owned & ~access_request
PROBE_FIX       := s/assign raise = holding & ~owned & ~access_request/assign raise = holding \& ~owned \& ~done \& ~access_request/

.PHONY: ring-abort-probe ring-abort-probe-fixed

# testbench copy with the probe run
$(PROBE_SRC)/.applied: $(PROBE_PATCH) $(wildcard tb/*.sv tb/*.json tb/models/*.sv)
	rm -rf $(PROBE_SRC) && mkdir -p $(PROBE_SRC)
	cp -r tb $(PROBE_SRC)/
	patch -p1 --quiet --no-backup-if-mismatch -d $(PROBE_SRC) < $(PROBE_PATCH)
	touch $@

# rtl copy with the one-term fix
$(PROBE_FIXED_RTL)/.applied: rtl/files.f $(wildcard rtl/*.sv)
	rm -rf $(PROBE_FIXED_RTL) && mkdir -p $(PROBE_FIXED_RTL)
	cp -r rtl $(PROBE_FIXED_RTL)/
	grep -q '$(PROBE_RAISE)' $(PROBE_FIXED_RTL)/rtl/rtr_ring_node.sv
	sed -i '$(PROBE_FIX)' $(PROBE_FIXED_RTL)/rtl/rtr_ring_node.sv
	grep -q '~owned & ~done & ~access_request' $(PROBE_FIXED_RTL)/rtl/rtr_ring_node.sv
	sed 's|^rtl/|$(PROBE_FIXED_RTL)/rtl/|' rtl/files.f > $(PROBE_FIXED_RTL)/files.f
	touch $@

# build in folder $(1) on the file list $(2), run the probe, pass as a bench run does
probe_run = \
	$(MAKE) $(1)/obj/V$(BENCH_TOP) BENCH_DIR=$(1) BENCH_RTL_LIST=$(2) \
	  BENCH_FILES="$(addprefix $(PROBE_SRC)/,$(BENCH_FILES))" || exit 1; \
	start=$$(date +%s%N); \
	$(1)/obj/V$(BENCH_TOP) $(PROBE_RUN) +period_ns=$(BENCH_PERIOD_NS) > $(1)/run.log 2>&1; \
	ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	grep '^ERROR\|^NOTE\|^BENCH\|%Error' $(1)/run.log; \
	echo "$(PROBE_RUN): $$ms ms, log $(1)/run.log"; \
	grep -q '^BENCH PASS$$' $(1)/run.log && ! grep -q 'BENCH FAIL\|%Error\|^ERROR' $(1)/run.log

# Fails while the frozen node keeps the fault, so it stays out of the bench and of CI.
ring-abort-probe: $(PROBE_SRC)/.applied
	@$(call probe_run,$(PROBE)/frozen,$(RTL_LIST))

ring-abort-probe-fixed: $(PROBE_SRC)/.applied $(PROBE_FIXED_RTL)/.applied
	@$(call probe_run,$(PROBE)/fixed,$(PROBE_FIXED_RTL)/files.f)
