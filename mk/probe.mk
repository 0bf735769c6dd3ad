# the route constants of 1.0 to 1.4, which change at three edges after a COORD or SIZE
# write, put back on a copy of the RTL; test=coord_write must fail there with flits of
# both kinds, a VC and a route that neither position gives (CI runs it after the bench).
# The copy loses its whole-line comments first, as the patch was written without them.
PROBE         := $(BUILD)/probe
PROBE_RTL     := $(PROBE)/rtl_1_4
PROBE_PATCH   := tests/route_constants_1_4.patch
PROBE_LIST    := $(PROBE)/coord_write.json

$(PROBE_RTL)/.applied: $(PROBE_PATCH) rtl/files.f $(wildcard rtl/*.sv)
	rm -rf $(PROBE_RTL) && mkdir -p $(PROBE_RTL)
	cp -r rtl $(PROBE_RTL)/
	sed -i '/^[[:space:]]*\/\//d' $(PROBE_RTL)/rtl/trunkfish_rtr.sv
	patch -p1 --quiet --no-backup-if-mismatch -d $(PROBE_RTL) < $(PROBE_PATCH)
	sed 's|^rtl/|$(PROBE_RTL)/rtl/|' rtl/files.f > $(PROBE_RTL)/files.f
	touch $@

$(PROBE_LIST): $(BENCH_SRC)/.applied
	python3 -c 'import json; runs = json.load(open("$(BENCH_LIST)")); runs["plusargs"] = ["+test=coord_write"]; json.dump(runs, open("$@", "w"), indent=2)'

.PHONY: coord-write-probe
coord-write-probe: $(PROBE_RTL)/.applied $(PROBE_LIST)
	! $(MAKE) bench BENCH_DIR=$(PROBE)/bench BENCH_RTL_LIST=$(PROBE_RTL)/files.f BENCH_LIST=$(PROBE_LIST)
	grep -q '^BENCH FAIL' $(PROBE)/bench/test=coord_write.log
	grep -q 'left on VC .*, old position .* gives .*, new .* gives' $(PROBE)/bench/test=coord_write.log
	grep -q 'left with route .*, old position .* gives .*, new .* gives' $(PROBE)/bench/test=coord_write.log
	@echo "coord-write-probe: test=coord_write fails on the route constants of 1.0 to 1.4 with" \
	  "$$(grep -c 'left on VC' $(PROBE)/bench/test=coord_write.log) VC and" \
	  "$$(grep -c 'left with route' $(PROBE)/bench/test=coord_write.log) route errors"
