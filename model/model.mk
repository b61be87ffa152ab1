MODEL_OUT := build/model
RUMUR := rumur
RUMUR_FLAGS := --threads 4 --deadlock-detection stuck --colour off
MODEL_CC := cc -O2 -mcx16
MODEL_TIMEOUT := 300

# $(1) variant, $(2) model, $(3) sed expressions that set its constants
define model_variant
$(MODEL_OUT)/$(1): model/$(2).m model/model.mk
	mkdir -p $(MODEL_OUT)
	sed -e '' $(3) model/$(2).m > $(MODEL_OUT)/$(1).m
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_OUT)/$(1).c $(MODEL_OUT)/$(1).m
	$(MODEL_CC) -o $$@ $(MODEL_OUT)/$(1).c -lpthread
endef

set_fault = -e 's/^  FAULT: 0;/  FAULT: $(1);/'

$(eval $(call model_variant,lock_messages,lock_messages,))
$(eval $(call model_variant,lock_messages_progress,lock_messages,-e 's/^  PROGRESS: false;/  PROGRESS: true;/' -e 's/^  BUFFERS: 2;/  BUFFERS: 1;/'))
$(eval $(call model_variant,credit_pipeline,credit_pipeline,))
$(foreach f,1 2 3,$(eval $(call model_variant,lock_messages_fault$(f),lock_messages,$(call set_fault,$(f)))))
$(foreach f,1 2,$(eval $(call model_variant,credit_pipeline_fault$(f),credit_pipeline,$(call set_fault,$(f)))))

MODEL_PASS := lock_messages lock_messages_progress credit_pipeline

# faulted variants and the error that each must report
MODEL_FAIL := lock_messages_fault1 lock_messages_fault2 lock_messages_fault3 \
              credit_pipeline_fault1 credit_pipeline_fault2
expect_lock_messages_fault1 := invariant "owner seen by the partition holds the lock at the top" failed
expect_lock_messages_fault2 := deadlock
expect_lock_messages_fault3 := invariant "owner seen by the partition holds the lock at the top" failed
expect_credit_pipeline_fault1 := invariant "no credit counted twice" failed
expect_credit_pipeline_fault2 := invariant "credit conservation" failed

.PHONY: model $(addprefix model-,$(MODEL_PASS) $(MODEL_FAIL))

model: $(addprefix model-,$(MODEL_PASS) $(MODEL_FAIL))

$(addprefix model-,$(MODEL_PASS)): model-%: $(MODEL_OUT)/%
	timeout $(MODEL_TIMEOUT) ./$< > $<.log 2>&1
	grep -q 'No error found' $<.log
	grep -v 'thread [0-9]' $<.log | grep 'states,\|cover'

$(addprefix model-,$(MODEL_FAIL)): model-%: $(MODEL_OUT)/%
	! timeout $(MODEL_TIMEOUT) ./$< > $<.log 2>&1
	grep -q -F '$(expect_$*)' $<.log
	grep -v 'thread [0-9]' $<.log | grep -A 2 'error trace for' | tail -1
