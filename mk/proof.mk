# formal proofs of the ring node and of the allocator

FORMAL         := $(BUILD)/formal
FORMAL_TIMEOUT := 1200

.PHONY: ring-node-proof ring-node-proof-selftest alloc-mutant-proof alloc-mutant-proof-selftest

# Runs task $(2) of tests/formal/$(1).sby in a folder of its own under a time limit, and
# prints the time and sby's summary. sby exits 0 only on the status that the task
# expects (a proof, or a counterexample where the task says so), so a time-out, an
# undecided induction or an error fails the target.
sby_run = \
	mkdir -p $(FORMAL); start=$$(date +%s); \
	timeout $(FORMAL_TIMEOUT) sby -f -d $(FORMAL)/$(1)_$(2) tests/formal/$(1).sby $(2) > $(FORMAL)/$(1)_$(2).log 2>&1; \
	status=$$?; \
	echo "$(1) $(2): sby exit $$status after $$(( $$(date +%s) - start )) s, log $(FORMAL)/$(1)_$(2).log"; \
	sed -n 's/.*summary: */  /p' $(FORMAL)/$(1)_$(2).log; \
	test $$status -eq 0

sby_proved = test -f $(FORMAL)/$(1)_$(2)/PASS && grep -q 'successful proof by k-induction' $(FORMAL)/$(1)_$(2).log

# a counterexample trace in which assertion $(3) fails
sby_refuted = test -f $(FORMAL)/$(1)_$(2)/FAIL && ls $(FORMAL)/$(1)_$(2)/engine_0/trace*.vcd > /dev/null && \
	grep -q 'summary: *failed assertion .*$(3)' $(FORMAL)/$(1)_$(2).log

# ring node
# The node keeps owned, and so done with owned, only while it holds a word, in every
# state after a ring reset with all inputs free. The induction closes at its first step,
# so the depth of 12 only bounds the base case. The self test takes the node of 1.0 to
# 1.3 back from the RTL (a raise without the done and flag_previous terms), where the
# base case finds fault L9 at step 5: a word is taken, aborted by the core reset flag,
# then sent back in the cycle that raises its request.
FORMAL_RING_RAISE := s/ \& ~done\(.*\) \& ~flag_previous;/\1;/

$(FORMAL)/ring/rtr_ring_node_frozen.sv: rtl/rtr_ring_node.sv mk/proof.mk
	@mkdir -p $(@D)
	sed -e '/assign raise = /$(FORMAL_RING_RAISE)' $< > $@.tmp
	test "$$(diff $< $@.tmp | grep -c '^>')" -eq 1 || { echo "$@: expected 1 changed line"; exit 1; }
	grep -q 'assign raise = holding & ~owned & ~access_request & ~releasing & ~acknowledge_sync & ~flag_sync;' $@.tmp
	mv $@.tmp $@

ring-node-proof: rtl/rtr_ring_node.sv rtl/rtr_sync2.sv
	@$(call sby_run,ring_node,fixed) && $(call sby_proved,ring_node,fixed)

ring-node-proof-selftest: $(FORMAL)/ring/rtr_ring_node_frozen.sv
	@$(call sby_run,ring_node,frozen) && $(call sby_refuted,ring_node,frozen,done_owned_holding)

# allocator mutant 91
# The mutant holds the input of '!reset_n' at 1 in the clear of the refusal count and
# aged flag of head EM VC 0 (rtr_switch_alloc.sv line 267), so reset leaves both. The
# equivalence checker pairs registers, finds these two with another next state, and ends
# undecided (no relation between the registers found, exit 2, after ten minutes on the
# whole router), so sby proves the outputs equal by k-induction on a miter of the
# allocator and the mutant instead. The self test gives the miter a copy that serves
# young heads against the vc pointer, which must be refuted within a few cycles of reset.
FORMAL_ALLOC       := $(FORMAL)/alloc
FORMAL_ALLOC_RTL   := rtl/rtr_switch_alloc.sv
FORMAL_ALLOC_NAME  := 1s/^module rtr_switch_alloc/module rtr_switch_alloc_mutant/
FORMAL_MUTANT91    := s/if (!reset_n || head_request\[i\]\[v\] == /if (!(reset_n || (i == PORT_EM \&\& v == 0)) || head_request[i][v] == /
FORMAL_YOUNG_ORDER := s/\(: (!aged\[i\]\[b\] & comes_before(.*, \)a, b));/\1b, a));/

# the allocator renamed, with the change $(1), which must hit exactly one line
formal_copy = @mkdir -p $(@D); \
	sed -e '$(FORMAL_ALLOC_NAME)' -e '$(1)' $(FORMAL_ALLOC_RTL) > $@.tmp; \
	test "$$(diff $(FORMAL_ALLOC_RTL) $@.tmp | grep -c '^>')" -eq $(2) || { echo "$@: expected $(2) changed lines"; exit 1; }; \
	mv $@.tmp $@

$(FORMAL_ALLOC)/mutant91.sv: $(FORMAL_ALLOC_RTL) mk/proof.mk
	$(call formal_copy,$(FORMAL_MUTANT91),2)

$(FORMAL_ALLOC)/young_order.sv: $(FORMAL_ALLOC_RTL) mk/proof.mk
	$(call formal_copy,$(FORMAL_YOUNG_ORDER),2)

alloc-mutant-proof: $(FORMAL_ALLOC)/mutant91.sv
	@$(call sby_run,alloc_mutant,mutant91) && $(call sby_proved,alloc_mutant,mutant91)

alloc-mutant-proof-selftest: $(FORMAL_ALLOC)/young_order.sv
	@$(call sby_run,alloc_mutant,selftest) && $(call sby_refuted,alloc_mutant,selftest,outputs_equal)
