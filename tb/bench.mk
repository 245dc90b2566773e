BUILD ?= build

BENCH_BUILD := $(BUILD)/tb
BENCH_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/bank/*.sv) $(wildcard rtl/coalescer/*.sv) $(wildcard rtl/top/*.sv)
BENCH_MODELS := tb/models/fakeram7_64x256.sv $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
BENCH_FILES := $(BENCH_RTL) $(BENCH_MODELS) tb/tex_cache_tb.sv
BENCH_RUNS := workload:1 conflicts:2 misses:3 window:4 pinning:5 invalidate:6 registers:7 reset_core:8 reset_ring:9 \
	reset_both:10 random:11 random:12
BENCH_PERIOD := 1

VERILATOR ?= verilator
VERILATOR_FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tex_cache_tb -Irtl/common \
	--x-assign unique --x-initial unique -j 4

.PHONY: bench bench-replay16

# a run passes when no check failed and its last line is BENCH PASS
bench_check = if grep -q 'BENCH FAIL' $(1) || [ "$$(grep -v -e '^- ' -e '^FIGURE ' $(1) | tail -n 1)" != "BENCH PASS" ]; then \
	echo "FAIL $(2): $$(grep -m 1 'BENCH FAIL' $(1) || tail -n 1 $(1))"; false; else echo "PASS $(2)"; fi

# registers start from random values
bench_run = $(1) +test=$(2) +seed=$(3) +period_ns=$(BENCH_PERIOD) +verilator+rand+reset+2 +verilator+seed+$(3) > $(4) 2>&1; \
	$(call bench_check,$(4),$(2) seed $(3))

$(BENCH_BUILD)/main/Vtex_cache_tb: $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) --Mdir $(BENCH_BUILD)/main -o Vtex_cache_tb $(BENCH_FILES) > $(BENCH_BUILD)/main.build.log 2>&1 \
		|| { tail -20 $(BENCH_BUILD)/main.build.log; exit 1; }

$(BENCH_BUILD)/replay16/Vtex_cache_tb: $(BENCH_FILES)
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR) $(VERILATOR_FLAGS) -DTEX_REPLAY_ENTRIES=16 --Mdir $(BENCH_BUILD)/replay16 -o Vtex_cache_tb $(BENCH_FILES) \
		> $(BENCH_BUILD)/replay16.build.log 2>&1 || { tail -20 $(BENCH_BUILD)/replay16.build.log; exit 1; }

bench: $(BENCH_BUILD)/main/Vtex_cache_tb
	@mkdir -p $(BENCH_BUILD)/logs
	@status=0; for run in $(BENCH_RUNS); do test=$${run%%:*}; seed=$${run##*:}; \
		$(call bench_run,$<,$$test,$$seed,$(BENCH_BUILD)/logs/$$test.$$seed.log) || status=1; done; exit $$status

bench-replay16: $(BENCH_BUILD)/replay16/Vtex_cache_tb
	@mkdir -p $(BENCH_BUILD)/logs
	@$(call bench_run,$<,conflicts,2,$(BENCH_BUILD)/logs/conflicts.replay16.log)
