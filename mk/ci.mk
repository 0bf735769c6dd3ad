# continuous integration: function checks beside the flow through global placement

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS   ?= 6
CI_FUNCTION    ?= lock,design,bench,coverage,mutants
SIGNOFF_FLAGS  ?=

.PHONY: ci ci-function ci-flow ci-eco1 ci-eco2 signoff-early signoff views

ci:
	$(MAKE) -j2 ci-function ci-flow
	$(MAKE) ci-eco1
	$(MAKE) ci-eco2

# the ECO of release 1.3: the proof that its timed rule equals the plain one (its self test
# runs in signoff-eco1), and its configuration's lock, design and bench checks on the
# patched sources
ECO1_SIGNOFF_CONFIG := signoff/$(TOP)_eco1.toml
CI_ECO1_FUNCTION    ?= lock,design,bench

ci-eco1: eco1-src
	$(MAKE) eco1-rule-equiv
	signoff run $(ECO1_SIGNOFF_CONFIG) --only $(CI_ECO1_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_ci_eco1

# the ring node fix of release 1.4: the ring node's proof and its self test, and the
# configuration's lock, design and bench checks on its sources
ECO2_SIGNOFF_CONFIG := signoff/$(TOP)_eco2.toml
CI_ECO2_FUNCTION    ?= lock,design,bench

ci-eco2: eco2-src
	$(MAKE) ring-node-proof ring-node-proof-selftest
	signoff run $(ECO2_SIGNOFF_CONFIG) --only $(CI_ECO2_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff_ci_eco2

ci-function: lib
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

# the whole sign-off from a clean checkout: every stage to GDS, the project's own checks,
# the generated views, then the sign-off command (SIGNOFF_FLAGS=--release for the release);
# then the ECO of release 1.3 on that database, its own checks and its configuration, and
# the ECO of release 1.4 on the 1.3 database in the same way
signoff: lib audit-selftest
	$(MAKE) gds
	$(MAKE) layout-check
	$(MAKE) audit AUDIT_NETLIST=$(BUILD)/layout/final.v
	$(MAKE) gatesim NETLIST=$(BUILD)/layout/final.v
	$(MAKE) views
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
	$(MAKE) signoff-eco1
	$(MAKE) signoff-eco2

.PHONY: signoff-eco1
signoff-eco1: lib audit-selftest
	$(MAKE) eco1-rule-equiv-selftest eco1-rule-equiv
	$(MAKE) eco1-gds eco1-frozen
	$(MAKE) eco1-checks
	signoff run $(ECO1_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)

.PHONY: signoff-eco2
signoff-eco2: lib audit-selftest
	$(MAKE) ring-node-proof ring-node-proof-selftest
	$(MAKE) alloc-mutant-proof alloc-mutant-proof-selftest alloc-rule-proof
	$(MAKE) eco2-gds eco2-frozen
	$(MAKE) eco2-checks
	signoff run $(ECO2_SIGNOFF_CONFIG) -j 8 $(SIGNOFF_FLAGS)
