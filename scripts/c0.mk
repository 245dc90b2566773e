# C0, the cost-down derivative of B0: each bank's four 64x256 SRAMs become one 256x256, in an
# RTL tree of its own (rtl_c0) with the new SRAM's model in tb_c0, built in a folder of its own.
C0_BUILD := $(BUILD)/c0
C0_PERIOD := 0.909
C0_SRAM_VIEW ?= fakeram7_256x256
C0_SRAM_MODEL ?= tb_c0/models/fakeram7_256x256.sv

# any rule of the flow for C0, with its memory's view and model: make c0-synth, c0-layout
c0-%: FORCE
	$(MAKE) BUILD=$(C0_BUILD) STEP=_c0 SRAM_VIEW=$(C0_SRAM_VIEW) SRAM_MODEL=$(C0_SRAM_MODEL) $*

# the locked bench on C0's RTL: the A1 stepping's tests at C0's period
BENCH_C0_RTL := $(sort $(wildcard rtl_c0/common/*.sv) $(wildcard rtl_c0/bank/*.sv) $(wildcard rtl_c0/coalescer/*.sv) \
	$(wildcard rtl_c0/top/*.sv))
BENCH_C0_MODELS := tb_c0/models/fakeram7_256x256.sv $(filter-out tb/models/fakeram7_64x256.sv,$(BENCH_MODELS))

c0_flags = $(subst -Irtl/common,-I$(1)/common,$(VERILATOR_FLAGS))

$(BENCH_BUILD)/c0/Vtex_cache_tb: $(BENCH_C0_RTL) $(BENCH_C0_MODELS) tb/tex_cache_tb.sv
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR) $(call c0_flags,rtl_c0) --Mdir $(BENCH_BUILD)/c0 -o Vtex_cache_tb $(BENCH_C0_RTL) $(BENCH_C0_MODELS) \
		tb/tex_cache_tb.sv > $(BENCH_BUILD)/c0.build.log 2>&1 || { tail -20 $(BENCH_BUILD)/c0.build.log; exit 1; }

# partition benches on C0's RTL, whose common folder has its own file names
c0_partition_rtl = $(sort $(wildcard rtl_c0/common/*.sv) $(wildcard rtl_c0/$(if $(filter tex_bank,$(1)),bank,coalescer)/*.sv))

# $(1) partition
define c0_partition_build
$(BENCH_BUILD)/partition_c0/$(1)/V$(1)_tb: $(call c0_partition_rtl,$(1)) $(BENCH_C0_MODELS) tb/partition/$(1)_tb.sv
	@mkdir -p $(BENCH_BUILD)/partition_c0
	$(VERILATOR) $(call partition_flags,$(1),rtl_c0) --Mdir $(BENCH_BUILD)/partition_c0/$(1) -o V$(1)_tb \
		$(call c0_partition_rtl,$(1)) $(BENCH_C0_MODELS) tb/partition/$(1)_tb.sv > $(BENCH_BUILD)/partition_c0/$(1).build.log 2>&1 \
		|| { tail -20 $(BENCH_BUILD)/partition_c0/$(1).build.log; exit 1; }
endef

$(eval $(call c0_partition_build,tex_bank))
$(eval $(call c0_partition_build,tex_coalescer))

.PHONY: bench-c0
bench-c0: BENCH_PERIOD := $(C0_PERIOD)
bench-c0: $(BENCH_BUILD)/c0/Vtex_cache_tb $(BENCH_BUILD)/partition_c0/tex_bank/Vtex_bank_tb \
		$(BENCH_BUILD)/partition_c0/tex_coalescer/Vtex_coalescer_tb
	@mkdir -p $(BENCH_BUILD)/logs/c0
	@status=0; for run in $(BENCH_RUNS); do test=$${run%%:*}; seed=$${run##*:}; \
		$(call bench_run,$< +stepping=A1,$$test,$$seed,$(BENCH_BUILD)/logs/c0/$$test.$$seed.log) || status=1; done; \
		$(call partition_runs,$(BENCH_BUILD)/partition_c0,$(BENCH_BUILD)/logs/c0,+stepping=A1) || status=1; exit $$status

# the sram clock gate's assertion must fire on a copy of C0's RTL whose gate loses the fills
C0_GATE_BAD_BUILD := $(BENCH_BUILD)/c0_gate_bad
C0_GATE_BAD_RTL := $(patsubst rtl_c0/%,$(C0_GATE_BAD_BUILD)/rtl/%,$(BENCH_C0_RTL))

$(C0_GATE_BAD_BUILD)/Vtex_cache_tb: $(BENCH_C0_RTL) $(BENCH_C0_MODELS) tb/tex_cache_tb.sv
	@rm -rf $(C0_GATE_BAD_BUILD) && mkdir -p $(C0_GATE_BAD_BUILD)
	cp -r rtl_c0 $(C0_GATE_BAD_BUILD)/rtl
	sed -i 's/\.enable     (ce),/.enable     (ce \& ~we),/' $(C0_GATE_BAD_BUILD)/rtl/common/tex_sram_256x256.sv
	grep -q 'enable     (ce & ~we)' $(C0_GATE_BAD_BUILD)/rtl/common/tex_sram_256x256.sv
	$(VERILATOR) $(call c0_flags,$(C0_GATE_BAD_BUILD)/rtl) --Mdir $(C0_GATE_BAD_BUILD)/obj -o ../Vtex_cache_tb $(C0_GATE_BAD_RTL) \
		$(BENCH_C0_MODELS) tb/tex_cache_tb.sv > $(C0_GATE_BAD_BUILD)/build.log 2>&1 || { tail -20 $(C0_GATE_BAD_BUILD)/build.log; exit 1; }

.PHONY: bench-c0-gate-bad
bench-c0-gate-bad: $(C0_GATE_BAD_BUILD)/Vtex_cache_tb
	@$< +stepping=A1 +test=workload +seed=1 +period_ns=$(C0_PERIOD) +verilator+rand+reset+2 +verilator+seed+1 \
		> $(C0_GATE_BAD_BUILD)/workload.log 2>&1; \
	if grep -q 'sram clock gate: no edge in a cycle that expects one' $(C0_GATE_BAD_BUILD)/workload.log; then \
		echo "FAILS AS IT MUST: $$(grep -m 1 'sram clock gate' $(C0_GATE_BAD_BUILD)/workload.log)"; \
	else echo "NOT CAUGHT: $$(tail -n 1 $(C0_GATE_BAD_BUILD)/workload.log)"; exit 1; fi

# The shared port's cost: one bank with hits and misses mixed, the same stimulus on B0's and
# C0's RTL, every response checked. The locked workload has no fills in its timed phases.
SHARED_PORT_BUILD := $(BENCH_BUILD)/shared_port
SHARED_PORT_SEED := 1
SHARED_PORT_BAD_RTL := $(patsubst rtl_c0/%,$(SHARED_PORT_BUILD)/bad/rtl/%,$(call c0_partition_rtl,tex_bank))

shared_port_rtl = $(sort $(wildcard $(1)/common/*.sv) $(wildcard $(1)/bank/*.sv))
shared_port_flags = $(call partition_flags,tex_bank_shared_port,$(1))

# $(1) build name, $(2) RTL folder, $(3) RTL files, $(4) models
define shared_port_build
$(SHARED_PORT_BUILD)/$(1)/Vtex_bank_shared_port_tb: $(3) $(4) tb_c0/tex_bank_shared_port_tb.sv
	@mkdir -p $(SHARED_PORT_BUILD)/$(1)
	$(VERILATOR) $(call shared_port_flags,$(2)) --Mdir $(SHARED_PORT_BUILD)/$(1)/obj -o ../Vtex_bank_shared_port_tb $(3) $(4) \
		tb_c0/tex_bank_shared_port_tb.sv > $(SHARED_PORT_BUILD)/$(1)/build.log 2>&1 \
		|| { tail -20 $(SHARED_PORT_BUILD)/$(1)/build.log; exit 1; }
endef

$(eval $(call shared_port_build,b0,rtl_b0,$(call shared_port_rtl,rtl_b0),$(BENCH_MODELS)))
$(eval $(call shared_port_build,c0,rtl_c0,$(call shared_port_rtl,rtl_c0),$(BENCH_C0_MODELS)))
$(eval $(call shared_port_build,bad,$(SHARED_PORT_BUILD)/bad/rtl,$(SHARED_PORT_BAD_RTL),$(BENCH_C0_MODELS)))

# the bad copy's data fifo reads in the cycle of a fill write, which the shared port forbids
$(SHARED_PORT_BUILD)/bad/rtl.stamp: $(call c0_partition_rtl,tex_bank)
	@rm -rf $(SHARED_PORT_BUILD)/bad/rtl && mkdir -p $(SHARED_PORT_BUILD)/bad
	cp -r rtl_c0 $(SHARED_PORT_BUILD)/bad/rtl
	sed -i 's/ & in_window & ~fill_write;/ \& in_window;/' $(SHARED_PORT_BUILD)/bad/rtl/bank/tex_bank_data_fifo.sv
	grep -q 'head_sector_valid & in_window;' $(SHARED_PORT_BUILD)/bad/rtl/bank/tex_bank_data_fifo.sv
	touch $@

$(SHARED_PORT_BAD_RTL): $(SHARED_PORT_BUILD)/bad/rtl.stamp ;

shared_port_run = $(SHARED_PORT_BUILD)/$(1)/Vtex_bank_shared_port_tb +seed=$(SHARED_PORT_SEED) +period_ns=$(C0_PERIOD) \
	+verilator+rand+reset+2 +verilator+seed+$(SHARED_PORT_SEED) > $(SHARED_PORT_BUILD)/$(1)/run.log 2>&1

# cycles, quads, requests, hits and fills of a run
shared_port_figures = awk '/^shared port run:/ {print $$4, $$6, $$8, $$10, $$12}' $(SHARED_PORT_BUILD)/$(1)/run.log

.PHONY: bench-c0-shared-port
bench-c0-shared-port: $(SHARED_PORT_BUILD)/b0/Vtex_bank_shared_port_tb $(SHARED_PORT_BUILD)/c0/Vtex_bank_shared_port_tb
	@status=0; for step in b0 c0; do $(call shared_port_run,$$step); \
		$(call bench_check,$(SHARED_PORT_BUILD)/$$step/run.log,shared port $$step) || status=1; done; [ $$status = 0 ]
	@set -- $$($(call shared_port_figures,b0)) $$($(call shared_port_figures,c0)); \
	if [ $$# != 10 ] || [ "$$2 $$3 $$4 $$5" != "$$7 $$8 $$9 $${10}" ]; then \
		echo "FAIL shared port: B0 and C0 saw different traffic ($$*)"; exit 1; fi; \
	echo "shared port: B0 $$1 cycles, C0 $$6 cycles, cost $$(($$6 - $$1)) cycles ($$(awk "BEGIN {printf \"%.1f\", 100 * ($$6 - $$1) / $$1}")%)" \
		"over $$2 quads, $$4 hits, $$5 fills"
	@for step in b0 c0; do log=$(BENCH_BUILD)/logs/$$step/workload.1.log; \
		if [ -f $$log ]; then echo "locked workload on $$step: $$(grep -m 1 '^quads accepted' $$log), $$(grep -m 1 -o '\$$finish at [^;]*' $$log)"; \
		else echo "locked workload on $$step: no log, run make bench-$$step"; fi; done

.PHONY: bench-c0-shared-port-bad
bench-c0-shared-port-bad: $(SHARED_PORT_BUILD)/bad/Vtex_bank_shared_port_tb
	@$(call shared_port_run,bad); \
	if grep -q 'BENCH FAIL' $(SHARED_PORT_BUILD)/bad/run.log || grep -q 'sram clock gate' $(SHARED_PORT_BUILD)/bad/run.log; then \
		echo "FAILS AS IT MUST: $$(grep -m 1 -e 'BENCH FAIL' -e 'sram clock gate' $(SHARED_PORT_BUILD)/bad/run.log)"; \
	else echo "NOT CAUGHT: $$(tail -n 1 $(SHARED_PORT_BUILD)/bad/run.log)"; exit 1; fi

# The locked workload's length on B0 and C0 to the picosecond, from a probe bound into the
# bench, since the simulator's own report rounds it to the microsecond.
WORKLOAD_LENGTH_BUILD := $(BENCH_BUILD)/workload_length

# $(1) build name, $(2) RTL folder, $(3) RTL files, $(4) models
define workload_length_build
$(WORKLOAD_LENGTH_BUILD)/$(1)/Vtex_cache_tb: $(3) $(4) tb/tex_cache_tb.sv tb_c0/workload_length.sv
	@mkdir -p $(WORKLOAD_LENGTH_BUILD)/$(1)
	$(VERILATOR) $(call c0_flags,$(2)) --Mdir $(WORKLOAD_LENGTH_BUILD)/$(1)/obj -o ../Vtex_cache_tb $(3) $(4) tb/tex_cache_tb.sv \
		tb_c0/workload_length.sv > $(WORKLOAD_LENGTH_BUILD)/$(1)/build.log 2>&1 || { tail -20 $(WORKLOAD_LENGTH_BUILD)/$(1)/build.log; exit 1; }
endef

$(eval $(call workload_length_build,b0,rtl_b0,$(BENCH_B0_RTL),$(BENCH_MODELS)))
$(eval $(call workload_length_build,c0,rtl_c0,$(BENCH_C0_RTL),$(BENCH_C0_MODELS)))

.PHONY: bench-c0-workload-length
bench-c0-workload-length: BENCH_PERIOD := $(C0_PERIOD)
bench-c0-workload-length: $(WORKLOAD_LENGTH_BUILD)/b0/Vtex_cache_tb $(WORKLOAD_LENGTH_BUILD)/c0/Vtex_cache_tb
	@status=0; for step in b0 c0; do \
		$(call bench_run,$(WORKLOAD_LENGTH_BUILD)/$$step/Vtex_cache_tb +stepping=A1,workload,1,$(WORKLOAD_LENGTH_BUILD)/$$step/workload.log) \
		|| status=1; done; [ $$status = 0 ]
	@b0=$$(awk '/^FIGURE workload_ns/ {print $$3}' $(WORKLOAD_LENGTH_BUILD)/b0/workload.log); \
	c0=$$(awk '/^FIGURE workload_ns/ {print $$3}' $(WORKLOAD_LENGTH_BUILD)/c0/workload.log); \
	[ -n "$$b0" ] && [ -n "$$c0" ] || { echo "FAIL workload length: no figure"; exit 1; }; \
	awk "BEGIN {printf \"locked workload: B0 %.3f ns, C0 %.3f ns, C0 longer by %.3f ns (%.0f cycles of $(C0_PERIOD) ns)\n\", \
		$$b0, $$c0, $$c0 - $$b0, ($$c0 - $$b0) / $(C0_PERIOD)}"

# C0's coalescer is B0's netlist: the one that C0 synthesizes must equal release 1.3's, which a
# changed copy must fail
C0_COALESCER_CHECK := $(BENCH_BUILD)/c0_coalescer_netlist
c0_coalescer_compare = python3 scripts/release_hashes.py check --build $(1) --against $(RELEASE_HASHES_B0) --steppings b0 \
	--kinds synth --levels tex_coalescer

.PHONY: check-c0-coalescer-netlist
check-c0-coalescer-netlist: c0-synth-tex_coalescer scripts/release_hashes.py $(RELEASE_HASHES_B0)
	@rm -rf $(C0_COALESCER_CHECK) && mkdir -p $(C0_COALESCER_CHECK)/same/b0/tex_coalescer/synth $(C0_COALESCER_CHECK)/changed/b0/tex_coalescer/synth
	@cp $(C0_BUILD)/tex_coalescer/synth/tex_coalescer.v $(C0_COALESCER_CHECK)/same/b0/tex_coalescer/synth/
	@(cat $(C0_BUILD)/tex_coalescer/synth/tex_coalescer.v; echo "// changed") > $(C0_COALESCER_CHECK)/changed/b0/tex_coalescer/synth/tex_coalescer.v
	@if $(call c0_coalescer_compare,$(C0_COALESCER_CHECK)/changed) > $(C0_COALESCER_CHECK)/changed.log; then \
		cat $(C0_COALESCER_CHECK)/changed.log; echo "check-c0-coalescer-netlist: a changed netlist passed"; exit 1; fi
	@$(call c0_coalescer_compare,$(C0_COALESCER_CHECK)/same)
