# continuous integration: function checks beside the flow through global placement

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS   ?= 6
CI_FUNCTION    ?= lock,design,bench,coverage,mutants
SIGNOFF_FLAGS  ?=

.PHONY: ci ci-function ci-flow signoff-early signoff views

ci:
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) bench
	$(MAKE) coord-write-probe
	$(MAKE) ring-node-proof ring-node-proof-selftest

ci-function: lib bench-src
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_ci

ci-flow: lib audit-selftest
	$(MAKE) place
	$(MAKE) layout-check
	$(MAKE) gatesim
	$(MAKE) equiv EQUIV_NETLIST=$(BUILD)/layout/2_place.v
	$(MAKE) signoff-early

signoff-early: $(BUILD)/layout/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD)/layout/2_place.def -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_early

# generated views, written afresh for the sign-off to compare with the committed ones
VIEWS ?= $(BUILD)/views

views:
	@mkdir -p $(VIEWS)
	python3 scripts/pin_order.py --rtl rtl/$(TOP).sv --output $(VIEWS)/pin_order.txt
	python3 scripts/bump_sources.py $(LAYOUT)/final.def --output $(VIEWS)/$(TOP).bumps.toml

# the whole sign-off from a clean checkout: the proofs, every stage to GDS, the project's
# own checks, the generated views, then the sign-off command (SIGNOFF_FLAGS=--release for
# the release)
signoff: lib audit-selftest bench-src
	$(MAKE) ring-node-proof ring-node-proof-selftest
	$(MAKE) alloc-mutant-proof alloc-mutant-proof-selftest
	$(MAKE) gds
	$(MAKE) layout-check
	$(MAKE) audit AUDIT_NETLIST=$(BUILD)/layout/final.v
	$(MAKE) gatesim NETLIST=$(BUILD)/layout/final.v
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
