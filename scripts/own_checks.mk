BUILD ?= build

ifndef OWN_SIMULATOR
include tools/own_checks.mk
endif
ifndef LAYOUT_TOOL
include tools/layout.mk
endif

# the stepping: empty for A0, _a1 for the A1 layouts, which stand in build/LEVEL_a1/final; B0
# runs these rules in its own build folder with STEP=_b0, which names its constraints, settings
# and RTL tree
OWN_STEP ?=
# the banks' memory model (C0 names its 256x256)
SRAM_MODEL ?= tb/models/fakeram7_64x256.sv
OWN_BUILD = $(BUILD)/own_checks$(OWN_STEP)
OWN_LEVELS := tex_bank tex_coalescer tex_cache
OWN_PARTITIONS := tex_bank tex_coalescer
OWN_CHECKS := $(foreach check,scan slvt clock-tree spare-groups,$(addprefix check-$(check)-,$(OWN_LEVELS))) check-reset check-reset-netlist

.PHONY: check-own check-own-bad check-scan check-scan-bad check-reset check-reset-netlist check-reset-bad \
	check-slvt check-slvt-bad check-clock-tree check-clock-tree-bad check-spare-groups \
	$(foreach check,scan slvt clock-tree spare-groups,$(addprefix check-$(check)-,$(OWN_LEVELS)))

# The checks read the layout of OWN_STAGE as it stands and build none, so a missing view
# fails the check. OWN_STAGE=final moves them to the finished layouts.
OWN_STAGE ?= place
own_view = $(BUILD)/$(1)$(OWN_STEP)/$(OWN_STAGE)/$(1).$(2)
own_blocks = $(if $(filter $(OWN_PARTITIONS),$(1)),,$(foreach partition,$(OWN_PARTITIONS),$(call own_view,$(partition),v)))
need_files = for file in $(2); do [ -f $$file ] || { echo "FAIL $(1): no $$file"; exit 1; }; done

# each case must fail and its report must hold every line of its expected_failures
define expect_failure
@mkdir -p $(dir $(OWN_BUILD)/bad/$(1).log)
@if ( $(2) ) > $(OWN_BUILD)/bad/$(1).log 2>&1; then cat $(OWN_BUILD)/bad/$(1).log; echo "$(1): the bad case passed"; exit 1; fi
@while IFS= read -r line; do grep -qF -- "$$line" $(OWN_BUILD)/bad/$(1).log \
	|| { cat $(OWN_BUILD)/bad/$(1).log; echo "$(1): the report lacks '$$line'"; exit 1; }; done < tests/cases/$(1)/expected_failures
@echo "$(1): rejected as expected"
endef

# every check runs, and the summary names those that failed
check-own:
	@failed=""; for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

check-own-bad: check-scan-bad check-reset-bad check-slvt-bad check-clock-tree-bad check-spares-bad

# cell models
# The kit ships RVT models only, so each is written again under the LVT and SLVT names.
# Flop outputs get 100 ps, so that no data edge can race a clock that reaches a flop
# through zero-delay buffers and clock gates.
OWN_CELLS = $(OWN_BUILD)/cells/asap7_cells.v

$(OWN_CELLS): scripts/sim_cells.py scripts/gate_netlist.py
	python3 scripts/sim_cells.py --out $@

# scan shift
# $(1) netlist, $(2) partition netlists, $(3) work folder
scan_check = mkdir -p $(3) && rm -f $(3)/chains.json $(3)/shift.log; status=0; \
	python3 scripts/scan_shift.py trace --netlist $(1) $(foreach block,$(2),--block $(block)) --out $(3)/chains.json || status=1; \
	if [ -f $(3)/chains.json ]; then \
		python3 scripts/scan_shift.py bench --netlist $(1) --chains $(3)/chains.json --out $(3)/scan_shift_tb.sv \
		&& printf '%s\n' $(OWN_CELLS) $(SRAM_MODEL) $(2) $(1) $(3)/scan_shift_tb.sv > $(3)/files.f \
		&& { $(call own_netlist_sim,$(3)/files.f,scan_shift_tb,$(3)/shift.log) || { tail -n 20 $(3)/shift.log; false; }; } \
		&& python3 scripts/scan_shift.py compare --chains $(3)/chains.json --log $(3)/shift.log || status=1; \
	fi; [ $$status -eq 0 ]

define scan_level
check-scan-$(1): $(OWN_CELLS) scripts/scan_shift.py
	@$$(call need_files,check-scan-$(1),$(call own_view,$(1),v) $(call own_blocks,$(1)))
	@$$(call scan_check,$(call own_view,$(1),v),$(call own_blocks,$(1)),$(OWN_BUILD)/scan/$(1))
endef
$(foreach level,$(OWN_LEVELS),$(eval $(call scan_level,$(level))))

check-scan: $(addprefix check-scan-,$(OWN_LEVELS))

check-scan-bad: $(OWN_CELLS) scripts/scan_shift.py
	$(call expect_failure,scan_bad,$(call scan_check,tests/cases/scan_bad/scan_bad.v,,$(OWN_BUILD)/bad/scan_bad))

# four-state reset
own_rtl = $(wildcard $(RTL_ROOT)/common/*.sv $(RTL_ROOT)/bank/*.sv $(RTL_ROOT)/coalescer/*.sv $(RTL_ROOT)/top/*.sv)
own_clock_gate_model = $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# $(1) files, $(2) macros, $(3) work folder
reset_check = mkdir -p $(3) && printf '%s\n' $(1) scripts/reset_known_tb.sv > $(3)/files.f && \
	{ $(call own_rtl_sim,$(3)/files.f,reset_known_tb,$(3)/reset.log,$(2)); status=$$?; } ; \
	grep -e 'reset check' -e '^RESET CHECK' $(3)/reset.log; \
	[ $$status -eq 0 ] && [ "$$(grep '^RESET CHECK' $(3)/reset.log)" = "RESET CHECK PASS" ]

check-reset: scripts/reset_known_tb.sv
	@$(call reset_check,-I$(RTL_ROOT)/common $(own_rtl) $(SRAM_MODEL) $(own_clock_gate_model),,$(OWN_BUILD)/reset/rtl)

check-reset-netlist: $(OWN_CELLS) scripts/reset_known_tb.sv
	@$(call need_files,check-reset-netlist,$(call own_view,tex_cache,v) $(call own_blocks,tex_cache))
	@$(call reset_check,$(OWN_CELLS) $(SRAM_MODEL) $(call own_blocks,tex_cache) $(call own_view,tex_cache,v),,$(OWN_BUILD)/reset/netlist)

reset_bad_files = -Irtl/common $(own_rtl) tb/models/fakeram7_64x256.sv $(own_clock_gate_model) tests/cases/reset_bad/reset_bad_cache.sv

check-reset-bad: scripts/reset_known_tb.sv
	$(call expect_failure,reset_bad,$(call reset_check,$(reset_bad_files),RESET_DUT=reset_bad_cache,$(OWN_BUILD)/bad/reset_bad))

# slvt share, in percent of the cells
slvt_limit = 25

define slvt_level
check-slvt-$(1): scripts/slvt_share.py
	@python3 scripts/slvt_share.py --def $(call own_view,$(1),def) --limit $(slvt_limit)
endef
$(foreach level,$(OWN_LEVELS),$(eval $(call slvt_level,$(level))))

check-slvt: $(addprefix check-slvt-,$(OWN_LEVELS))

check-slvt-bad: scripts/slvt_share.py
	$(call expect_failure,slvt_bad,python3 scripts/slvt_share.py --def tests/cases/slvt_bad/slvt_bad.def --limit $(slvt_limit); \
		layout=$$?; python3 scripts/slvt_share.py --netlist tests/cases/slvt_bad/slvt_bad.v --limit $(slvt_limit); \
		netlist=$$?; [ $$layout -eq 0 ] && [ $$netlist -eq 0 ])

# clock skew and insertion delay
# The insertion delay may lie this many percent of its target either side.
insertion_tolerance = 10

# the top reads its partitions by their views of the same stage
own_block_lefs = $(if $(filter $(OWN_PARTITIONS),$(1)),,$(foreach partition,$(OWN_PARTITIONS),$(if $(filter place,$(OWN_STAGE)),\
	$(BUILD)/$(partition)/abstract/$(partition).lef,$(BUILD)/$(partition)$(OWN_STEP)/final/$(partition).lef)))
own_block_libs = $(if $(filter $(OWN_PARTITIONS),$(1)),,$(foreach partition,$(OWN_PARTITIONS),$(if $(filter place,$(OWN_STAGE)),\
	$(BUILD)/$(partition)/abstract/$(partition).lib,$(BUILD)/$(partition)$(OWN_STEP)/views/$(partition)_slow.lib)))
clock_wire_layer = $(shell sed -n 's/^set clock_wire_layer  *\([A-Za-z0-9]*\).*/\1/p' $(1))

# $(1) DEF, $(2) constraints, $(3) settings, $(4) work folder, $(5) partition LEFs, $(6) partition views
clock_check = mkdir -p $(4) && rm -f $(4)/arrivals.txt && \
	{ DEF=$(1) SDC=$(2) SPEF=$(wildcard $(basename $(1)).spef) BLOCK_LEFS="$(5)" BLOCK_LIBS="$(6)" \
		CLOCK_WIRE_LAYER=$(if $(wildcard $(3)),$(call clock_wire_layer,$(3))) REPORT=$(4)/arrivals.txt \
		$(LAYOUT_TOOL) scripts/clock_tree.tcl > $(4)/arrivals.log 2>&1 || tail -n 20 $(4)/arrivals.log; } ; \
	python3 scripts/check_clock_tree.py --report $(4)/arrivals.txt --settings $(3) --tolerance $(insertion_tolerance)

own_sdc = $(firstword $(wildcard constraints/$(1)$(OWN_STEP)$(STEP).func.sdc) constraints/$(1).func.sdc)
clock_level_check = $(call clock_check,$(call own_view,$(1),def),$(call own_sdc,$(1)),$(call settings_file,$(1)),$(OWN_BUILD)/clock/$(1),$(call own_block_lefs,$(1)),$(call own_block_libs,$(1)))

define clock_level
check-clock-tree-$(1): scripts/clock_tree.tcl scripts/check_clock_tree.py
	@$$(call need_files,check-clock-tree-$(1),$(call own_view,$(1),def) $(call own_block_lefs,$(1)) $(call own_block_libs,$(1)))
	@$$(call clock_level_check,$(1))
endef
$(foreach level,$(OWN_LEVELS),$(eval $(call clock_level,$(level))))

check-clock-tree: $(addprefix check-clock-tree-,$(OWN_LEVELS))

clock_case = tests/cases/clock_tree_bad
clock_bad_check = $(call clock_check,$(clock_case)/clock_bad.def,$(clock_case)/clock_bad.sdc,$(clock_case)/settings.tcl,$(OWN_BUILD)/bad/clock_tree_bad,,)
clock_unbuilt_check = $(call clock_check,$(clock_case)/unbuilt/clock_unbuilt.def,$(clock_case)/clock_bad.sdc,$(clock_case)/settings.tcl,$(OWN_BUILD)/bad/clock_tree_unbuilt,,)

check-clock-tree-bad: scripts/clock_tree.tcl scripts/check_clock_tree.py
	$(call expect_failure,clock_tree_bad,$(clock_bad_check))
	$(call expect_failure,clock_tree_bad/unbuilt,$(clock_unbuilt_check))

# spare groups
# A0 is held to every rule. The A1 change wires spares into the function, so its layouts are
# held to the share of spares that it left unused, at the same 3 %.
spare_group_options = $(if $(OWN_STEP),--left,$(spare_clock_options) $(spare_options_$(1)))

define spare_level
check-spare-groups-$(1): scripts/check_spares.py
	@$$(call need_files,check-spare-groups-$(1),$(call own_view,$(1),def) $(call own_block_lefs,$(1)))
	@python3 scripts/check_spares.py --def $(call own_view,$(1),def) \
		$$(strip $(addprefix --block-lef ,$(call own_block_lefs,$(1))) $$(call spare_group_options,$(1)))
endef
$(foreach level,$(OWN_LEVELS),$(eval $(call spare_level,$(level))))

check-spare-groups: $(addprefix check-spare-groups-,$(OWN_LEVELS))
