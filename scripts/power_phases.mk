BUILD ?= build

ifndef POWER_TOOL
include tools/power_phases.mk
endif

# power of B0's final layouts in each phase of the bench's workload run
POWER_BUILD := $(B0_BUILD)/power_phases
POWER_PLUSARGS := +stepping=A1 +test=workload +seed=1 +period_ns=$(B0_PERIOD)
POWER_VCD := $(POWER_BUILD)/workload.vcd
POWER_CELLS := $(POWER_BUILD)/cells/asap7_cells.v
power_final = $(B0_BUILD)/$(1)/final/$(1).$(2)
POWER_NETLISTS := $(call power_final,tex_bank,v) $(call power_final,tex_coalescer,v) $(call power_final,tex_cache,v)

# the whole run is held to sign-off's figures, from the release record or from a folder of
# sign-off's reports (build/signoff)
POWER_REFERENCE ?= runs/signoff.csv
POWER_LIMITS := signoff/tex_bank_b0.limits.toml

# scope of each level in the dump, and the partition views that the top reads
power_scope_tex_bank := tex_cache_tb/dut/u_bank0
power_scope_tex_coalescer := tex_cache_tb/dut/u_coalescer
power_scope_tex_cache := tex_cache_tb/dut
power_views_tex_cache := $(B0_BUILD)/tex_bank/views/tex_bank $(B0_BUILD)/tex_coalescer/views/tex_coalescer

.PHONY: b0-power-phases b0-power-phases-bad

$(POWER_CELLS): scripts/sim_cells.py scripts/gate_netlist.py
	python3 scripts/sim_cells.py --out $@

# the bench's verdict on RTL, then the netlist run that writes the dump and the phase marks
$(POWER_BUILD)/rtl.log: $(BENCH_B0_RTL) $(BENCH_MODELS) tb/tex_cache_tb.sv
	@mkdir -p $(POWER_BUILD)
	@printf '%s\n' -Irtl_b0/common $(BENCH_B0_RTL) $(BENCH_MODELS) tb/tex_cache_tb.sv > $(POWER_BUILD)/rtl.f
	$(call power_rtl_sim,$(POWER_BUILD)/rtl.f,$(POWER_PLUSARGS),$@.new) || { tail -n 5 $@.new; exit 1; }
	@mv $@.new $@

$(POWER_BUILD)/netlist.log: $(POWER_CELLS) $(POWER_NETLISTS) tb/models/fakeram7_64x256.sv tb/tex_cache_tb.sv \
		scripts/power_phase_probe.sv
	@printf '%s\n' -Irtl_b0/common $(POWER_CELLS) tb/models/fakeram7_64x256.sv $(POWER_NETLISTS) tb/tex_cache_tb.sv \
		scripts/power_phase_probe.sv > $(POWER_BUILD)/netlist.f
	$(call power_netlist_sim,$(POWER_BUILD)/netlist.f,$(POWER_PLUSARGS) +power_vcd=$(POWER_VCD),$@.new) || { tail -n 5 $@.new; exit 1; }
	@mv $@.new $@

$(POWER_BUILD)/windows.txt: $(POWER_BUILD)/rtl.log $(POWER_BUILD)/netlist.log scripts/power_phases.py
	python3 scripts/power_phases.py verdict --rtl $(POWER_BUILD)/rtl.log --gate $(POWER_BUILD)/netlist.log
	python3 scripts/power_phases.py windows --log $(POWER_BUILD)/netlist.log --vcd $(POWER_VCD) --out $@

# $(1) level, $(2) windows file, $(3) report folder
power_level = rm -rf $(3) && mkdir -p $(3) && LEVEL=$(1) STEP=_b0 STAGE_DIR=$(3) CORNERS=typical \
	PARTITION_VIEWS="$(power_views_$(1))" POWER_DB=$(call power_final,$(1),odb) POWER_SDC=constraints/$(1)_b0.func.sdc \
	POWER_SPEF=$(call power_final,$(1),spef) POWER_SCOPE=$(power_scope_$(1)) POWER_VCD=$(POWER_VCD) \
	POWER_WINDOWS="$$(cat $(2))" POWER_REPORTS=$(3) $(POWER_TOOL) scripts/power_phases.tcl > $(3).log 2>&1 \
	|| { tail -n 5 $(3).log; false; }

define power_phase_level
$(POWER_BUILD)/$(1)/run.json: $(POWER_BUILD)/windows.txt scripts/power_phases.tcl $(call power_final,$(1),odb) \
		$(call power_final,$(1),spef) constraints/$(1)_b0.func.sdc
	@$$(call power_level,$(1),$(POWER_BUILD)/windows.txt,$(POWER_BUILD)/$(1))
endef
$(foreach level,$(OWN_LEVELS),$(eval $(call power_phase_level,$(level))))

# $(1) windows file, $(2) level=report folder pairs, $(3) output folder
power_tables = python3 scripts/power_phases.py tables --windows $(1) --vcd $(POWER_VCD) $(addprefix --level ,$(2)) \
	--bank-netlist $(call power_final,tex_bank,v) --bank-scope tex_cache_tb.dut.u_bank0 --limits $(POWER_LIMITS) --out $(3)
power_check = python3 scripts/power_phases.py check --table $(1)/power_phases.csv --reference $(POWER_REFERENCE) \
	--limits $(POWER_LIMITS) --bank-netlist $(call power_final,tex_bank,v) --top-netlist $(call power_final,tex_cache,v) $(2)

b0-power-phases: $(foreach level,$(OWN_LEVELS),$(POWER_BUILD)/$(level)/run.json)
	@$(call power_tables,$(POWER_BUILD)/windows.txt,$(foreach level,$(OWN_LEVELS),$(level)=$(POWER_BUILD)/$(level)),$(POWER_BUILD))
	@$(call power_check,$(POWER_BUILD))

# the bank alone, with the window of the measured hits taken for the whole run
power_bad = $(POWER_BUILD)/bad
power_bad_windows = tests/cases/power_phases_bad/windows.txt
b0-power-phases-bad: $(POWER_BUILD)/windows.txt scripts/power_phases.tcl
	$(call expect_failure,power_phases_bad,$(call power_level,tex_bank,$(power_bad_windows),$(power_bad)/tex_bank) \
		&& $(call power_tables,$(power_bad_windows),tex_bank=$(power_bad)/tex_bank,$(power_bad)) \
		&& $(call power_check,$(power_bad),--levels tex_bank))
	$(call expect_failure,power_phases_bad/verdict,\
		python3 scripts/power_phases.py verdict --rtl $(POWER_BUILD)/rtl.log --gate tests/cases/power_phases_bad/verdict/netlist.log; \
		verdict=$$?; python3 scripts/power_phases.py windows --log tests/cases/power_phases_bad/verdict/netlist.log \
		--vcd $(POWER_VCD) --out $(power_bad)/verdict_windows.txt; windows=$$?; [ $$verdict -eq 0 ] && [ $$windows -eq 0 ])
