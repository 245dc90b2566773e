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
	--x-assign unique --x-initial unique -j 3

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

# partition benches, each on its partition alone at its ports
PARTITION_RUNS := tex_bank:traffic:1 tex_bank:traffic:2 tex_coalescer:traffic:1 tex_coalescer:traffic:2
partition_rtl = $(patsubst rtl/%,$(1)/%,$(wildcard rtl/common/*.sv) $(wildcard rtl/$(if $(filter tex_bank,$(2)),bank,coalescer)/*.sv))
partition_flags = $(subst -Irtl/common,-I$(2)/common,$(subst tex_cache_tb,$(1)_tb,$(VERILATOR_FLAGS)))

# $(1) build folder, $(2) partition, $(3) RTL folder
define partition_build
$(1)/$(2)/V$(2)_tb: $(call partition_rtl,$(3),$(2)) $(BENCH_MODELS) tb/partition/$(2)_tb.sv
	@mkdir -p $(1)
	$(VERILATOR) $(call partition_flags,$(2),$(3)) --Mdir $(1)/$(2) -o V$(2)_tb \
		$(call partition_rtl,$(3),$(2)) $(BENCH_MODELS) tb/partition/$(2)_tb.sv > $(1)/$(2).build.log 2>&1 \
		|| { tail -20 $(1)/$(2).build.log; exit 1; }
endef

$(eval $(call partition_build,$(BENCH_BUILD)/partition,tex_bank,rtl))
$(eval $(call partition_build,$(BENCH_BUILD)/partition,tex_coalescer,rtl))

# $(1) build folder, $(2) log folder, $(3) extra plusargs
partition_runs = status=0; for run in $(PARTITION_RUNS); do level=$${run%%:*}; rest=$${run\#*:}; test=$${rest%%:*}; seed=$${rest\#\#*:}; \
	$(call bench_run,$(1)/$$level/V$${level}_tb $(3),$$test,$$seed,$(2)/$$level.$$test.$$seed.log); status=$$((status | $$?)); done; \
	exit $$status

.PHONY: bench-partitions
bench-partitions: $(BENCH_BUILD)/partition/tex_bank/Vtex_bank_tb $(BENCH_BUILD)/partition/tex_coalescer/Vtex_coalescer_tb
	@mkdir -p $(BENCH_BUILD)/logs/partition
	@$(call partition_runs,$(BENCH_BUILD)/partition,$(BENCH_BUILD)/logs/partition,)

# A1 stepping: both patches applied to a copy of the RTL, and every run with +stepping=A1
# the patched copy is the one that the A1 layout rules make (eco/eco.mk)
BENCH_A1_ROOT := $(BUILD)/a1
BENCH_A1_RTL := $(BENCH_A1_ROOT)/rtl

a1_rtl = $(patsubst rtl/%,$(BENCH_A1_RTL)/%,$(BENCH_RTL))

$(BENCH_BUILD)/a1/Vtex_cache_tb: $(BENCH_A1_ROOT)/rtl.stamp $(BENCH_MODELS) tb/tex_cache_tb.sv
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR) $(subst -Irtl/common,-I$(BENCH_A1_RTL)/common,$(VERILATOR_FLAGS)) --Mdir $(BENCH_BUILD)/a1 -o Vtex_cache_tb $(a1_rtl) $(BENCH_MODELS) \
		tb/tex_cache_tb.sv > $(BENCH_BUILD)/a1.build.log 2>&1 || { tail -20 $(BENCH_BUILD)/a1.build.log; exit 1; }

$(eval $(call partition_build,$(BENCH_BUILD)/partition_a1,tex_bank,$(BENCH_A1_RTL)))
$(eval $(call partition_build,$(BENCH_BUILD)/partition_a1,tex_coalescer,$(BENCH_A1_RTL)))

# the partition rules name the patched files, which exist once the copy is made
$(BENCH_A1_RTL)/%.sv: $(BENCH_A1_ROOT)/rtl.stamp ;

.PHONY: bench-a1
bench-a1: $(BENCH_BUILD)/a1/Vtex_cache_tb $(BENCH_BUILD)/partition_a1/tex_bank/Vtex_bank_tb \
		$(BENCH_BUILD)/partition_a1/tex_coalescer/Vtex_coalescer_tb
	@mkdir -p $(BENCH_BUILD)/logs/a1
	@status=0; for run in $(BENCH_RUNS); do test=$${run%%:*}; seed=$${run##*:}; \
		$(call bench_run,$< +stepping=A1,$$test,$$seed,$(BENCH_BUILD)/logs/a1/$$test.$$seed.log) || status=1; done; \
		$(call partition_runs,$(BENCH_BUILD)/partition_a1,$(BENCH_BUILD)/logs/a1,+stepping=A1) || status=1; exit $$status

# The A0 RTL must fail the A1 checks. Each listed run must end in a check that names the
# stepping's change, so a run that fails for another reason does not count.
A1_BAD_RUNS := misses:3 registers:7 conflicts:2
A1_BAD_PARTITION := tex_coalescer:traffic:1

.PHONY: bench-a1-bad
bench-a1-bad: $(BENCH_BUILD)/main/Vtex_cache_tb $(BENCH_BUILD)/partition/tex_coalescer/Vtex_coalescer_tb
	@mkdir -p $(BENCH_BUILD)/logs/a1_bad
	@status=0; for run in $(A1_BAD_RUNS) $(A1_BAD_PARTITION); do \
		case $$run in tex_*) level=$${run%%:*}; rest=$${run#*:}; binary=$(BENCH_BUILD)/partition/$$level/V$${level}_tb;; \
		*) level=tex_cache; rest=$$run; binary=$<;; esac; test=$${rest%%:*}; seed=$${rest##*:}; \
		log=$(BENCH_BUILD)/logs/a1_bad/$$level.$$test.$$seed.log; \
		$$binary +stepping=A1 +test=$$test +seed=$$seed +period_ns=$(BENCH_PERIOD) +verilator+rand+reset+2 +verilator+seed+$$seed \
			> $$log 2>&1; \
		if grep -q -E 'BENCH FAIL: .*(REPLAY_FULL|replay_full|full fill table)' $$log; then echo "FAILS AS IT MUST $$level $$test seed $$seed"; \
		else echo "NOT CAUGHT $$level $$test seed $$seed: $$(grep -m 1 'BENCH FAIL' $$log || tail -n 1 $$log)"; status=1; fi; done; \
		exit $$status
