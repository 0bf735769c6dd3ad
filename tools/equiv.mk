# equivalence with eqcheck, against a reference that gatesyn writes from the RTL

EQCHECK       ?= eqcheck

# the SAT solver of the checker, which the ECO scripts' proofs call on a DIMACS file
export ECO_SAT_COMMAND := $(EQCHECK) sat
EQUIV_CLOCKS  := clk ring_clk
EQUIV_CONFIG   = $(EQUIV_REAL)/job.yaml

# eqcheck refuses paths through a symbolic link (build/ is one) and inputs in its own
# folder, so it runs in the real folder with its inputs copied one folder below
EQUIV_REAL = $(abspath $(shell mkdir -p $(EQUIV_DIR) && realpath $(EQUIV_DIR)))

EQUIV_RUN = rm -rf $(EQUIV_REAL)/in $(EQUIV_REAL)/result.json $(EQUIV_REAL)/eqcheck.log && mkdir -p $(EQUIV_REAL)/in && \
	$(GATESYN) ref --top $(TOP) -G NUM_VCS=$(NUM_VCS) --threads $(THREADS) \
		$(foreach library,$(wildcard $(LIB_DIR)/*_SS_*.lib),--lib $(library)) --lib $(MACRO_LIB) \
		--remove-port scan_out --findings $(EQUIV_REAL)/in/ref.findings \
		-o $(EQUIV_REAL)/in/ref.v -f $(RTL_LIST) > $(EQUIV_REAL)/ref.log 2>&1 \
	|| { tail -20 $(EQUIV_REAL)/ref.log; exit 1; }; \
	perl -0777 -pe '$(EQUIV_DROP_SCAN_OUT)' $(EQUIV_NETLIST) > $(EQUIV_REAL)/in/net.v && \
	cp -r "$$(realpath $(EQUIV_HINTS))" $(EQUIV_REAL)/in/hints && \
	golden_x=free && \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_REAL)/in/ref.findings; then \
		golden_x=dont_care; \
		echo "equiv: the reference holds x values, so they are taken as don't-care:"; \
		grep -E '^(x|undriven|full_case|parallel_case|warning) ' $(EQUIV_REAL)/in/ref.findings; \
	fi && \
	{ \
	echo "input_paths:"; \
	echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	echo "verilog_design1_top: '$(TOP)'"; \
	echo "verilog_design2_top: '$(TOP)'"; \
	echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach library,$(wildcard $(LIB_DIR)/*_SS_*.lib) $(MACRO_LIB),'$(realpath $(library))'))]"; \
	echo "mode: replace"; \
	echo "golden_x: $$golden_x"; \
	echo "coarse_cells: true"; \
	echo "clock: [$(subst $(eval) ,$(comma) ,$(foreach clock,$(EQUIV_CLOCKS),'$(clock)'))]"; \
	echo "constants: {scan_en: 0}"; \
	echo "control_rule: off"; \
	echo "hints: ['in/hints']"; \
	echo "threads: $(THREADS)"; \
	echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	echo "report_json: 'result.json'"; \
	echo "log_file: 'eqcheck.log'"; \
	} > $(EQUIV_CONFIG) && \
	cd $(EQUIV_REAL) && $(EQCHECK) --config job.yaml

comma := ,

# scan_out is tied low in the RTL and driven by the chains after stitching, so it is taken
# off the netlist's port list and left as a plain wire
EQUIV_DROP_SCAN_OUT = s{(\bmodule\s+$(TOP)\s*\()(.*?)(\)\s*;)}{my ($$head, $$ports, $$tail) = ($$1, $$2, $$3); $$ports =~ s/\s*\bscan_out\b\s*,|,\s*\bscan_out\b(?=\s*$$)//s; "$$head$$ports$$tail"}se; s{^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)scan_out\s*;}{$$1wire$$2scan_out;}m;
