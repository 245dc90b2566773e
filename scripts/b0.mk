# B0, the 1.1 GHz speed grade: a full-layer stepping with the A1 function in its own RTL tree
# (rtl_b0), laid out by the same rules from its own files (STEP=_b0: constraints, settings,
# design files) in a build folder of its own, so that no A0 or A1 input changes.
B0_BUILD := $(BUILD)/b0
B0_PERIOD := 0.909

# any rule of the flow for B0: make b0-synth, b0-place-tex_bank, b0-layout
b0-%: FORCE
	$(MAKE) BUILD=$(B0_BUILD) STEP=_b0 $*

# the bench on B0's RTL: the A1 stepping's tests at B0's period
BENCH_B0_RTL := $(sort $(wildcard rtl_b0/common/*.sv) $(wildcard rtl_b0/bank/*.sv) $(wildcard rtl_b0/coalescer/*.sv) \
	$(wildcard rtl_b0/top/*.sv))

$(BENCH_BUILD)/b0/Vtex_cache_tb: $(BENCH_B0_RTL) $(BENCH_MODELS) tb/tex_cache_tb.sv
	@mkdir -p $(BENCH_BUILD)
	$(VERILATOR) $(subst -Irtl/common,-Irtl_b0/common,$(VERILATOR_FLAGS)) --Mdir $(BENCH_BUILD)/b0 -o Vtex_cache_tb $(BENCH_B0_RTL) \
		$(BENCH_MODELS) tb/tex_cache_tb.sv > $(BENCH_BUILD)/b0.build.log 2>&1 || { tail -20 $(BENCH_BUILD)/b0.build.log; exit 1; }

$(eval $(call partition_build,$(BENCH_BUILD)/partition_b0,tex_bank,rtl_b0))
$(eval $(call partition_build,$(BENCH_BUILD)/partition_b0,tex_coalescer,rtl_b0))

.PHONY: bench-b0
bench-b0: BENCH_PERIOD := $(B0_PERIOD)
bench-b0: $(BENCH_BUILD)/b0/Vtex_cache_tb $(BENCH_BUILD)/partition_b0/tex_bank/Vtex_bank_tb \
		$(BENCH_BUILD)/partition_b0/tex_coalescer/Vtex_coalescer_tb
	@mkdir -p $(BENCH_BUILD)/logs/b0
	@status=0; for run in $(BENCH_RUNS); do test=$${run%%:*}; seed=$${run##*:}; \
		$(call bench_run,$< +stepping=A1,$$test,$$seed,$(BENCH_BUILD)/logs/b0/$$test.$$seed.log) || status=1; done; \
		$(call partition_runs,$(BENCH_BUILD)/partition_b0,$(BENCH_BUILD)/logs/b0,+stepping=A1) || status=1; exit $$status

# the routed top of a stepping with a layout of its own, for the documents: make b0-image-top
.PHONY: image-top
image-top:
	mkdir -p doc/images $(BUILD)/images
	$(call draw,tex_cache,doc/images/tex_cache$(STEP)_routed.png,1600)

# the sram clock gate's assertion must fire on a copy of the RTL whose gates lose the fills
GATE_BAD_BUILD := $(BENCH_BUILD)/b0_gate_bad
GATE_BAD_RTL := $(patsubst rtl_b0/%,$(GATE_BAD_BUILD)/rtl/%,$(BENCH_B0_RTL))

$(GATE_BAD_BUILD)/Vtex_cache_tb: $(BENCH_B0_RTL) $(BENCH_MODELS) tb/tex_cache_tb.sv
	@rm -rf $(GATE_BAD_BUILD) && mkdir -p $(GATE_BAD_BUILD)
	cp -r rtl_b0 $(GATE_BAD_BUILD)/rtl
	sed -i 's/\.enable     (ce),/.enable     (ce \& ~we),/' $(GATE_BAD_BUILD)/rtl/common/tex_sram_64x256.sv
	grep -q 'enable     (ce & ~we)' $(GATE_BAD_BUILD)/rtl/common/tex_sram_64x256.sv
	$(VERILATOR) $(subst -Irtl/common,-I$(GATE_BAD_BUILD)/rtl/common,$(VERILATOR_FLAGS)) --Mdir $(GATE_BAD_BUILD)/obj \
		-o ../Vtex_cache_tb $(GATE_BAD_RTL) $(BENCH_MODELS) tb/tex_cache_tb.sv > $(GATE_BAD_BUILD)/build.log 2>&1 \
		|| { tail -20 $(GATE_BAD_BUILD)/build.log; exit 1; }

.PHONY: bench-b0-gate-bad
bench-b0-gate-bad: $(GATE_BAD_BUILD)/Vtex_cache_tb
	@$< +stepping=A1 +test=workload +seed=1 +period_ns=$(B0_PERIOD) +verilator+rand+reset+2 +verilator+seed+1 \
		> $(GATE_BAD_BUILD)/workload.log 2>&1; \
	if grep -q 'sram clock gate: no edge in a cycle that expects one' $(GATE_BAD_BUILD)/workload.log; then \
		echo "FAILS AS IT MUST: $$(grep -m 1 'sram clock gate' $(GATE_BAD_BUILD)/workload.log)"; \
	else echo "NOT CAUGHT: $$(tail -n 1 $(GATE_BAD_BUILD)/workload.log)"; exit 1; fi

# B0's bank pins, frozen from a build folder of release 1.2 (PIN_SOURCE=that folder's b0)
.PHONY: b0-pin-file
b0-pin-file: scripts/pin_placement.py
	@[ -n "$(PIN_SOURCE)" ] || { echo "b0-pin-file: give PIN_SOURCE, a B0 build folder of release 1.2"; exit 1; }
	python3 scripts/pin_placement.py $(PIN_SOURCE)/tex_bank/floorplan/tex_bank.def \
		--source "the B0 bank floorplan of release 1.2 (release run of d20477a)" > flow/pins/tex_bank_b0.tcl
