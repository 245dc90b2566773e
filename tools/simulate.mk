POPPY ?= poppy
POPPY_BUILD = $(BUILD)/tb/poppy

.PHONY: simulate simulate-replay16

# four-state runs of the bench, with the file list written when the rules run
simulate:
	@mkdir -p $(POPPY_BUILD)
	@printf '%s\n' -Irtl/common $(BENCH_FILES) > $(POPPY_BUILD)/files.f
	@status=0; for run in $(BENCH_RUNS); do test=$${run%%:*}; seed=$${run##*:}; log=$(POPPY_BUILD)/$$test.$$seed.log; \
		$(POPPY) sim -f $(POPPY_BUILD)/files.f --top tex_cache_tb --seed $$seed +test=$$test +seed=$$seed \
		+period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
		$(call bench_check,$$log,$$test seed $$seed) || status=1; done; exit $$status

simulate-replay16:
	@mkdir -p $(POPPY_BUILD)
	@printf '%s\n' -Irtl/common $(BENCH_FILES) > $(POPPY_BUILD)/files.f
	@$(POPPY) sim -f $(POPPY_BUILD)/files.f -DTEX_REPLAY_ENTRIES=16 --top tex_cache_tb --seed 2 +test=conflicts +seed=2 \
		+period_ns=$(BENCH_PERIOD) > $(POPPY_BUILD)/conflicts.replay16.log 2>&1; \
		$(call bench_check,$(POPPY_BUILD)/conflicts.replay16.log,conflicts seed 2 replay16)
