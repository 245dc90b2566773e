# murphi models of the l2 message protocol and the bank pipeline, run outside ci

MODEL_MAKEFILE := $(lastword $(MAKEFILE_LIST))
MODEL_SOURCE := model/murphi
MODEL_BUILD = $(BUILD)/model
MODEL_CC ?= cc
MODEL_THREADS ?= 4
MODEL_SECONDS ?= 300

# each run names its model, its constant settings, and for a run that must fail the error it must report
MODEL_RUNS := l2_messages l2_messages_one_credit l2_messages_early_credit l2_messages_l2_kept \
              bank_pipeline bank_pipeline_a1 bank_pipeline_two_fills bank_pipeline_queue_pins

l2_messages.source := l2_messages

l2_messages_one_credit.source := l2_messages
l2_messages_one_credit.set := L2_CREDITS=1

l2_messages_early_credit.source := l2_messages
l2_messages_early_credit.set := EARLY_CREDIT=true
l2_messages_early_credit.error := invariant .l2 credits are conserved. failed

l2_messages_l2_kept.source := l2_messages
l2_messages_l2_kept.set := L2_RESET_WITH_CORE=false
l2_messages_l2_kept.error := invariant .l2 credits are conserved. failed|fill from before a reset|fill to a bank in reset|fill for an entry that was not sent

bank_pipeline.source := bank_pipeline

bank_pipeline_a1.source := bank_pipeline
bank_pipeline_a1.set := STEPPING=1

bank_pipeline_two_fills.source := bank_pipeline
bank_pipeline_two_fills.set := FILL_ENTRIES=2

bank_pipeline_queue_pins.source := bank_pipeline
bank_pipeline_queue_pins.set := PIN_BY_QUEUE=true
bank_pipeline_queue_pins.error := ^.deadlock|liveness property .every request is answered. violated

# one constant line, rewritten and then checked, so a renamed constant stops the run
model_setting_name = $(firstword $(subst =, ,$(1)))
model_setting_value = $(lastword $(subst =, ,$(1)))
model_set = sed -i 's/^  $(call model_setting_name,$(1)): [^;]*;/  $(call model_setting_name,$(1)): $(call model_setting_value,$(1));/' $(2) \
	&& grep -q '^  $(call model_setting_name,$(1)): $(call model_setting_value,$(1));' $(2)

# the verifier exits 0 only when it finds no error, with every cover hit
model_verify = \
	status=0; \
	timeout $(MODEL_SECONDS) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).out 2>&1 || status=$$?; \
	if [ $$status -eq 124 ]; then echo "$(1): ran past $(MODEL_SECONDS) s"; exit 1; fi; \
	if [ -z '$($(1).error)' ]; then \
		if [ $$status -ne 0 ] || ! grep -q 'No error found' $(MODEL_BUILD)/$(1).out; then \
			tail -n 60 $(MODEL_BUILD)/$(1).out; echo "$(1): failed"; exit 1; \
		fi; \
	else \
		if [ $$status -eq 0 ]; then echo "$(1): passed, but this variant must fail"; exit 1; fi; \
		if ! grep -Eq '$($(1).error)' $(MODEL_BUILD)/$(1).out; then \
			tail -n 60 $(MODEL_BUILD)/$(1).out; echo "$(1): failed with another error than expected"; exit 1; \
		fi; \
	fi; \
	mv $(MODEL_BUILD)/$(1).out $(MODEL_BUILD)/$(1).log

define model_run
$(MODEL_BUILD)/$(1).stamp: model-force
	$$(call stamp,$$@,$(MODEL_SOURCE)/$($(1).source).m $(MODEL_MAKEFILE) $$(shell command -v rumur))

$(MODEL_BUILD)/$(1).m: $(MODEL_BUILD)/$(1).stamp
	cp $(MODEL_SOURCE)/$($(1).source).m $$@.new \
		$(foreach setting,$($(1).set),&& { $$(call model_set,$(setting),$$@.new) || { echo "$(1): no constant $(setting)"; exit 1; }; }) \
		&& mv $$@.new $$@

$(MODEL_BUILD)/$(1): $(MODEL_BUILD)/$(1).m
	@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y -qq rumur; } > $(MODEL_BUILD)/install.log 2>&1 \
		|| { echo "rumur is not installed and the Debian package rumur could not be installed"; exit 1; }
	rumur --threads $(MODEL_THREADS) --output $$@.c $$<
	$(MODEL_CC) -O2 -mcx16 -o $$@ $$@.c -lpthread

$(MODEL_BUILD)/$(1).log: $(MODEL_BUILD)/$(1)
	$$(call model_verify,$(1))
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_run,$(run))))

.PHONY: model-force
model-force:

# each verifier takes MODEL_THREADS threads, so the runs go one at a time
.NOTPARALLEL: model

model: $(foreach run,$(MODEL_RUNS),$(MODEL_BUILD)/$(run).log)
	@for run in $(MODEL_RUNS); do \
		error=$$(grep -A 2 'error trace for the error' $(MODEL_BUILD)/$$run.log | sed -n '3s/^[[:space:]]*//p'); \
		size=$$(grep -E 'states, .* rules fired in' $(MODEL_BUILD)/$$run.log | sed 's/^[[:space:]]*//'); \
		printf '%-26s %-60s %s\n' $$run "$${error:+failed as it must, }$${error:-passed}" "$$size"; \
	done
