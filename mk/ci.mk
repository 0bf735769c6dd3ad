# continuous integration: function checks beside the flow through global placement

SIGNOFF_CONFIG := signoff/$(TOP).toml
SIGNOFF_JOBS   ?= 6
CI_FUNCTION    ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-flow signoff-early signoff

ci:
	$(MAKE) -j2 ci-function ci-flow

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

# the whole sign-off from a clean checkout: every stage to GDS, the project's own checks,
# then the sign-off command
signoff: lib audit-selftest
	$(MAKE) gds
	$(MAKE) layout-check
	$(MAKE) audit AUDIT_NETLIST=$(BUILD)/layout/final.v
	$(MAKE) gatesim NETLIST=$(BUILD)/layout/final.v
	signoff run $(SIGNOFF_CONFIG) -j 8
