# protocol models, run by hand outside CI

MODEL_DIR     := $(BUILD)/model
MODEL_THREADS := 2
MODEL_TIMEOUT := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16

# name, source, constant overrides (NAME=VALUE), deadlock mode
define model_build
$(MODEL_DIR)/$(1).m: model/$(2).m mk/model.mk
	@mkdir -p $(MODEL_DIR)
	cp $$< $$@
	$$(foreach setting,$(3),grep -q '^  $$(word 1,$$(subst =, ,$$(setting))): ' $$@ && \
		sed -i 's/^  $$(word 1,$$(subst =, ,$$(setting))): .*;/  $$(word 1,$$(subst =, ,$$(setting))): $$(word 2,$$(subst =, ,$$(setting)));/' $$@ &&) true

$(MODEL_DIR)/$(1): $(MODEL_DIR)/$(1).m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(4) --output $$@.c $$<
	gcc $(MODEL_CFLAGS) -o $$@ $$@.c -lpthread
endef

# a passing model must end with no error inside the time limit
define model_pass
$(call model_build,$(1),$(2),$(3),$(4))
.PHONY: model-$(1)
model-$(1): $(MODEL_DIR)/$(1)
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) --colour off > $(MODEL_DIR)/$(1).log 2>&1; status=$$$$?; \
	echo "$(1): exit $$$$status, $$$$(( $$$$(date +%s) - start )) s, $$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$(1).log)"; \
	test $$$$status -eq 0 && grep -q 'No error found' $(MODEL_DIR)/$(1).log \
		|| { echo "$(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; }
MODEL_TARGETS += model-$(1)
endef

# a counterexample model must report the named violation inside the time limit
define model_fail
$(call model_build,$(1),$(2),$(3),$(4))
.PHONY: model-$(1)
model-$(1): $(MODEL_DIR)/$(1)
	@start=$$$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1) --colour off > $(MODEL_DIR)/$(1).log 2>&1; status=$$$$?; \
	echo "$(1): exit $$$$status, $$$$(( $$$$(date +%s) - start )) s, $$$$(grep -o '[0-9]* states, [0-9]* rules fired' $(MODEL_DIR)/$(1).log)"; \
	test $$$$status -eq 1 && grep -q '$(5)' $(MODEL_DIR)/$(1).log \
		|| { echo "$(1): expected the violation '$(5)', see $(MODEL_DIR)/$(1).log"; exit 1; }
MODEL_TARGETS += model-$(1)
endef

$(eval $(call model_pass,credit_link,credit_link,,stuck))
$(eval $(call model_pass,input_pipeline_order,input_pipeline,FOLLOW_WAIT=0,stuck))
$(eval $(call model_pass,input_pipeline_wait,input_pipeline,FOLLOW_WAIT=1,stuck))
$(eval $(call model_pass,input_pipeline_aged_order,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=1 STEADY_CREDIT=0 AGE_LIMIT=2 CREDIT_GAP=3 WAIT_EVERY_CYCLE=1 WAIT_BOUND=23,stuck))
$(eval $(call model_pass,input_pipeline_aged_order_gap_aged,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=1 STEADY_CREDIT=0 AGE_LIMIT=2 CREDIT_GAP=3 GAP_EVERY_HEAD=0 WAIT_EVERY_CYCLE=1 WAIT_BOUND=23,stuck))
$(eval $(call model_pass,input_pipeline_aged_order_age3,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=1 STEADY_CREDIT=0 AGE_LIMIT=3 CREDIT_GAP=3 GAP_EVERY_HEAD=0 WAIT_EVERY_CYCLE=1 WAIT_BOUND=29,stuck))
$(eval $(call model_pass,input_pipeline_aged_order_wait,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=1 CREDIT_GAP=3 GAP_EVERY_HEAD=0 WAIT_EVERY_CYCLE=1 WAIT_BOUND=14,stuck))
$(eval $(call model_pass,input_pipeline_revised_gap,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=2 STEADY_CREDIT=0 AGE_LIMIT=2 CREDIT_GAP=3 WAIT_EVERY_CYCLE=1 WAIT_BOUND=17,stuck))
$(eval $(call model_pass,input_pipeline_revised_gap_waiting,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=2 STEADY_CREDIT=0 AGE_LIMIT=2 CREDIT_GAP=3 GAP_EVERY_HEAD=0 WAIT_EVERY_CYCLE=1 WAIT_BOUND=17,stuck))
$(eval $(call model_pass,input_pipeline_revised_age3,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=2 STEADY_CREDIT=0 AGE_LIMIT=3 CREDIT_GAP=3 GAP_EVERY_HEAD=0 WAIT_EVERY_CYCLE=1 WAIT_BOUND=20,stuck))
$(eval $(call model_pass,input_pipeline_revised_one_aged,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=2 STEADY_CREDIT=0 AGE_LIMIT=2 CREDIT_GAP=3 GAP_EVERY_HEAD=0 WAIT_EVERY_CYCLE=1 ONE_AGED_HEAD=1 WAIT_BOUND=11,stuck))
$(eval $(call model_pass,input_pipeline_revised_one_aged_age3,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=2 STEADY_CREDIT=0 AGE_LIMIT=3 CREDIT_GAP=3 GAP_EVERY_HEAD=0 WAIT_EVERY_CYCLE=1 ONE_AGED_HEAD=1 WAIT_BOUND=14,stuck))
$(eval $(call model_pass,input_pipeline_revised_wait,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=2 CREDIT_GAP=3 GAP_EVERY_HEAD=0 WAIT_EVERY_CYCLE=1 WAIT_BOUND=6,stuck))
$(eval $(call model_pass,input_pipeline_revised_free_credit,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=2 WAIT_EVERY_CYCLE=1 WAIT_BOUND=6,stuck))
$(eval $(call model_pass,dateline,dateline,,off))

$(eval $(call model_fail,credit_link_no_hold_after_configured,credit_link,HOLD_AFTER_CONFIGURED=0,stuck,credits conserved outside restarts))
$(eval $(call model_fail,credit_link_pending_at_depth,credit_link,PENDING_MINUS_HELD=0,stuck,pending return beyond depth))
$(eval $(call model_fail,credit_link_short_hold,credit_link,RESTART_HOLD=2,stuck,credits conserved outside restarts))
$(eval $(call model_fail,input_pipeline_bypass_first,input_pipeline,FOLLOW_WAIT=1 HEADS_FIRST=0 AGE_LIMIT=2,stuck,waited past the age guard))
$(eval $(call model_fail,input_pipeline_credit_pattern,input_pipeline,FOLLOW_WAIT=1 STEADY_CREDIT=0 AGE_LIMIT=2,stuck,waited past the age guard))
$(eval $(call model_fail,input_pipeline_credit_gap_old_rule,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 STEADY_CREDIT=0 AGE_LIMIT=2 CREDIT_GAP=3 WAIT_EVERY_CYCLE=1 WAIT_BOUND=23,stuck,waited past the age guard))
$(eval $(call model_fail,input_pipeline_aged_order_free_credit,input_pipeline,FOLLOW_WAIT=1 COMPACT=1 AGED_ORDER=1 WAIT_EVERY_CYCLE=1 WAIT_BOUND=14,stuck,waited past the age guard))
$(eval $(call model_fail,dateline_highest_to_zero,dateline,WRAP_EVERY_LINK=0,off,no deadlock))
$(eval $(call model_fail,dateline_inject_class,dateline,INJECT_CLASS_ZERO=0,off,no deadlock))

.PHONY: model
model: $(MODEL_TARGETS)
