FLOW_LEVELS := tex_bank tex_coalescer tex_cache
PARTITIONS := tex_bank tex_coalescer
IMAGE_TOOL ?= openroad -no_splash -exit
# the extraction that sign-off runs, for a level whose settings set signoff_extraction
EXTRACT_TOOL ?= openroad -no_splash -exit

ifndef LAYOUT_TOOL
include tools/layout.mk
endif

.PHONY: floorplan place layout check-floorplan check-floorplan-bad FORCE

# A stepping with a layout of its own (B0) builds from its own files, named with the suffix
# STEP (constraints, settings, RTL tree), in a build folder of its own; A0 has none.
STEP ?=
settings_file = flow/settings/$(1)$(STEP).tcl

# netlists and constraints, overridable per level while a level has no synthesis yet
$(foreach level,$(FLOW_LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/$(level)/synth/$(level).v))
SDC_tex_cache ?= constraints/tex_cache$(STEP).flow.sdc
$(foreach level,$(FLOW_LEVELS),$(eval SDC_$(level) ?= constraints/$(level)$(STEP).func.sdc))

pdn_script = $(if $(filter $(1),$(PARTITIONS)),flow/pdn_partition.tcl,flow/pdn_top.tcl)
level_sdcs = $(SDC_$(1)) $(wildcard constraints/$(1)$(STEP).sdc) $(if $(filter $(1),$(PARTITIONS)),,constraints/$(1)$(STEP).func.sdc)

# the top takes the partitions as blocks, by the views of their placed layouts for now
block_lefs = $(if $(filter $(1),$(PARTITIONS)),,$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef))
block_libs = $(if $(filter $(1),$(PARTITIONS)),,$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lib))

floorplan_inputs = $(NETLIST_$(1)) $(call level_sdcs,$(1)) flow/common.tcl $(LAYOUT_HOOKS) $(call settings_file,$(1)) \
	flow/floorplan_$(1).tcl $(call pdn_script,$(1)) flow/scan_swap.tcl $(call block_lefs,$(1)) $(call block_libs,$(1)) \
	$(wildcard flow/pins/$(1)$(STEP).tcl)
# the top's scan segments are sized by the partitions' own chain lengths
block_chains = $(if $(filter $(1),$(PARTITIONS)),,$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/place/scan_chains.txt))
place_inputs = $(BUILD)/$(1)/floorplan/$(1).odb $(call level_sdcs,$(1)) flow/common.tcl $(call settings_file,$(1)) \
	flow/place.tcl flow/ports.tcl flow/spares.tcl flow/scan_stitch.tcl $(call block_libs,$(1)) $(call block_chains,$(1)) \
	$(LAYOUT_HOOKS)
abstract_inputs = $(BUILD)/$(1)/place/$(1).odb $(call level_sdcs,$(1)) flow/common.tcl $(call settings_file,$(1)) \
	flow/abstract.tcl

layout_environment = LEVEL=$(1) BUILD_DIR=$(BUILD) STAGE_DIR=$(BUILD)/$(1)/$(2) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
	BLOCK_LEFS="$(call block_lefs,$(1))" BLOCK_LIBS="$(call block_libs,$(1))" STEP=$(STEP)

# the floorplan check of a level's DEF, against its stepping's top outline; the bank's pop
# logic is found as the spare check finds it where repair renamed its stall net
floorplan_check_options = --level $(1) --def $(2) --settings $(call settings_file,$(1)) \
	--top-settings $(call settings_file,tex_cache) $(spare_options_$(1)) \
	$(foreach lef,$(call block_lefs,$(1)),--lef $(lef)) \
	$(foreach chains,$(call block_chains,$(1)),--block-chains $(notdir $(patsubst %/place/scan_chains.txt,%,$(chains)))=$(chains))

# each stage restarts from the database of the stage before it, and is redone only when
# the content of an input changes
define flow_level
$(BUILD)/$(1)/floorplan/inputs.sha256: $(call floorplan_inputs,$(1)) FORCE
	@$$(call stamp,$$@,$(call floorplan_inputs,$(1)))

$(BUILD)/$(1)/floorplan/$(1).odb: $(BUILD)/$(1)/floorplan/inputs.sha256
	$(call layout_environment,$(1),floorplan) $$(LAYOUT_TOOL) flow/floorplan_$(1).tcl \
		> $(BUILD)/$(1)/floorplan/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/floorplan/$(1).log; exit 1; }

$(BUILD)/$(1)/place/inputs.sha256: $(call place_inputs,$(1)) FORCE
	@$$(call stamp,$$@,$(call place_inputs,$(1)))

$(BUILD)/$(1)/place/$(1).odb: $(BUILD)/$(1)/place/inputs.sha256
	$(call layout_environment,$(1),place) $$(LAYOUT_TOOL) flow/place.tcl \
		> $(BUILD)/$(1)/place/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/place/$(1).log; exit 1; }
	@cat $(BUILD)/$(1)/place/timing.txt

$(BUILD)/$(1)/place/$(1).v $(BUILD)/$(1)/place/$(1).def $(BUILD)/$(1)/place/scan_chains.txt: $(BUILD)/$(1)/place/$(1).odb

$(BUILD)/$(1)/abstract/inputs.sha256: $(call abstract_inputs,$(1)) FORCE
	@$$(call stamp,$$@,$(call abstract_inputs,$(1)))

$(BUILD)/$(1)/abstract/$(1).lef: $(BUILD)/$(1)/abstract/inputs.sha256
	$(call layout_environment,$(1),abstract) $$(LAYOUT_TOOL) flow/abstract.tcl \
		> $(BUILD)/$(1)/abstract/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/abstract/$(1).log; exit 1; }

$(BUILD)/$(1)/abstract/$(1).lib: $(BUILD)/$(1)/abstract/$(1).lef

$(BUILD)/$(1)/place/$(1).png: $(BUILD)/$(1)/place/$(1).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/place/$(1).def IMAGE=$$@ BLOCK_LEFS="$(call block_lefs,$(1))" \
		$$(IMAGE_TOOL) flow/image.tcl > $(BUILD)/$(1)/place/image.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/place/image.log; exit 1; }

.PHONY: floorplan-$(1) place-$(1) abstract-$(1) check-floorplan-$(1)
floorplan-$(1): $(BUILD)/$(1)/floorplan/$(1).odb
place-$(1): $(BUILD)/$(1)/place/$(1).odb $(BUILD)/$(1)/place/$(1).png
abstract-$(1): $(BUILD)/$(1)/abstract/$(1).lef

check-floorplan-$(1): $(BUILD)/$(1)/place/$(1).odb scripts/check_floorplan.py
	python3 scripts/check_floorplan.py $$(call floorplan_check_options,$(1),$(BUILD)/$(1)/place/$(1).def)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

floorplan: $(addprefix floorplan-,$(FLOW_LEVELS))
place: $(addprefix place-,$(FLOW_LEVELS))

# from the clock tree on, every stage times both corners, and the top reads its partitions
# by the timing views of their finished layouts
CORNERS := slow fast
VIEW_CORNERS := slow typical fast
GDS_TOOL ?= klayout -zz -r
platform_dir = $(FLOW_HOME)/platforms/asap7

partition_views = $(if $(filter $(1),$(PARTITIONS)),,$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/views/$(p)))
partition_view_libs = $(foreach stem,$(call partition_views,$(1)),$(foreach corner,$(CORNERS),$(stem)_$(corner).lib))
final_lefs = $(if $(filter $(1),$(PARTITIONS)),,$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final/$(p).lef))
final_gds = $(if $(filter $(1),$(PARTITIONS)),,$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/final/$(p).gds))

late_inputs = $(call level_sdcs,$(1)) flow/common.tcl $(LAYOUT_HOOKS) flow/reports.tcl flow/ports.tcl $(call settings_file,$(1)) $(call partition_view_libs,$(1))
cts_inputs = $(BUILD)/$(1)/place/$(1).odb flow/cts.tcl $(call late_inputs,$(1)) $(call final_lefs,$(1))
route_inputs = $(BUILD)/$(1)/cts/$(1).odb flow/route.tcl $(call late_inputs,$(1))
# the levels whose routed database gets hold repair on its detailed routes before it is finished
HOLD_ECO_LEVELS := tex_bank tex_cache
routed_stage = $(if $(filter $(1),$(HOLD_ECO_LEVELS)),eco,route)
eco_inputs = $(BUILD)/$(1)/route/$(1).odb flow/extract.tcl flow/extract_openroad.tcl flow/hold_eco.tcl $(call late_inputs,$(1))
finish_inputs = $(BUILD)/$(1)/$(call routed_stage,$(1))/$(1).odb flow/finish.tcl flow/extract_openroad.tcl $(call late_inputs,$(1))
gds_inputs = $(BUILD)/$(1)/final/$(1).def flow/gds.py $(call final_lefs,$(1)) $(call final_gds,$(1))
views_inputs = $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef flow/views.tcl flow/common.tcl \
	$(call settings_file,$(1)) $(call level_sdcs,$(1))

late_environment = $(call layout_environment,$(1),$(2)) CORNERS="$(CORNERS)" PARTITIONS="$(PARTITIONS)" EXTRACT_TOOL="$(EXTRACT_TOOL)" \
	PARTITION_VIEWS="$(call partition_views,$(1))" PLACED_LEFS="$(call block_lefs,$(1))" FINAL_LEFS="$(call final_lefs,$(1))"
route_tool = $(if $(filter $(1),$(PARTITIONS)),$(LAYOUT_TOOL),$(LAYOUT_TOOL_WIDE))

define late_stages
$(BUILD)/$(1)/cts/inputs.sha256: $(call cts_inputs,$(1)) FORCE
	@$$(call stamp,$$@,$(call cts_inputs,$(1)))

$(BUILD)/$(1)/cts/$(1).odb: $(BUILD)/$(1)/cts/inputs.sha256
	$(call late_environment,$(1),cts) $$(LAYOUT_TOOL) flow/cts.tcl \
		> $(BUILD)/$(1)/cts/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/cts/$(1).log; exit 1; }
	@cat $(BUILD)/$(1)/cts/timing.txt

$(BUILD)/$(1)/route/inputs.sha256: $(call route_inputs,$(1)) FORCE
	@$$(call stamp,$$@,$(call route_inputs,$(1)))

$(BUILD)/$(1)/route/$(1).odb: $(BUILD)/$(1)/route/inputs.sha256
	$(call late_environment,$(1),route) $$(call route_tool,$(1)) flow/route.tcl \
		> $(BUILD)/$(1)/route/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/route/$(1).log; exit 1; }
	@cat $(BUILD)/$(1)/route/timing.txt $(BUILD)/$(1)/route/track_use.txt

$(BUILD)/$(1)/eco/inputs.sha256: $(call eco_inputs,$(1)) FORCE
	@$$(call stamp,$$@,$(call eco_inputs,$(1)))

$(BUILD)/$(1)/eco/$(1).odb: $(BUILD)/$(1)/eco/inputs.sha256
	$(call late_environment,$(1),eco) $$(LAYOUT_TOOL) flow/extract.tcl \
		> $(BUILD)/$(1)/eco/extract.log 2>&1 || { tail -n 30 $(BUILD)/$(1)/eco/extract.log; exit 1; }
	$(call late_environment,$(1),eco) $$(call route_tool,$(1)) flow/hold_eco.tcl \
		> $(BUILD)/$(1)/eco/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/eco/$(1).log; exit 1; }
	@cat $(BUILD)/$(1)/eco/timing.txt

$(BUILD)/$(1)/final/inputs.sha256: $(call finish_inputs,$(1)) FORCE
	@$$(call stamp,$$@,$(call finish_inputs,$(1)))

$(BUILD)/$(1)/final/$(1).odb: $(BUILD)/$(1)/final/inputs.sha256
	$(call late_environment,$(1),final) ROUTED_STAGE=$(call routed_stage,$(1)) $$(LAYOUT_TOOL) flow/finish.tcl \
		> $(BUILD)/$(1)/final/$(1).log 2>&1 || { tail -n 30 $(BUILD)/$(1)/final/$(1).log; exit 1; }
	@cat $(BUILD)/$(1)/final/timing.txt

$(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef $(BUILD)/$(1)/final/$(1).lef $(BUILD)/$(1)/final/$(1).sdc: $(BUILD)/$(1)/final/$(1).odb

$(BUILD)/$(1)/final/gds.sha256: $(call gds_inputs,$(1)) FORCE
	@$$(call stamp,$$@,$(call gds_inputs,$(1)))

$(BUILD)/$(1)/final/$(1).gds: $(BUILD)/$(1)/final/gds.sha256
	$$(GDS_TOOL) flow/gds.py -rd def_file=$(BUILD)/$(1)/final/$(1).def -rd out_file=$$@ \
		-rd technology=$(platform_dir)/KLayout/asap7.lyt -rd allow_empty='fakeram7_.*' \
		-rd lef_files="$(platform_dir)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(platform_dir)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
			$(platform_dir)/lef/$(SRAM_VIEW).lef $(call final_lefs,$(1))" \
		-rd gds_files="$(foreach flavor,R L SL,$(platform_dir)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(call final_gds,$(1))" \
		> $(BUILD)/$(1)/final/gds.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/final/gds.log; exit 1; }
	@tail -n 1 $(BUILD)/$(1)/final/gds.log

$(BUILD)/$(1)/final/$(1).png: $(BUILD)/$(1)/final/$(1).odb flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD)/$(1)/final/$(1).def IMAGE=$$@ BLOCK_LEFS="$(call final_lefs,$(1))" \
		$$(IMAGE_TOOL) flow/image.tcl > $(BUILD)/$(1)/final/image.log 2>&1 \
		|| { tail -n 20 $(BUILD)/$(1)/final/image.log; exit 1; }

# timing views, one session a corner
$(BUILD)/$(1)/views/inputs.sha256: $(call views_inputs,$(1)) FORCE
	@$$(call stamp,$$@,$(call views_inputs,$(1)))

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib): $(BUILD)/$(1)/views/inputs.sha256
	$(call layout_environment,$(1),views) CORNERS=$$(patsubst $(BUILD)/$(1)/views/$(1)_%.lib,%,$$@) \
		$$(LAYOUT_TOOL) flow/views.tcl > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; exit 1; }

# worst setup paths by class, at placement and on a global route of the clock-tree database
$(BUILD)/$(1)/paths/path_classes_place.txt: $(BUILD)/$(1)/place/$(1).odb flow/path_classes.tcl
	@mkdir -p $$(dir $$@)
	$(call layout_environment,$(1),paths) PATH_STAGE=place $$(LAYOUT_TOOL) flow/path_classes.tcl \
		> $(BUILD)/$(1)/paths/place.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/paths/place.log; exit 1; }

$(BUILD)/$(1)/paths/path_classes_global_route.txt: $(BUILD)/$(1)/cts/$(1).odb flow/path_classes.tcl
	@mkdir -p $$(dir $$@)
	$(call late_environment,$(1),paths) PATH_STAGE=global_route $$(call route_tool,$(1)) flow/path_classes.tcl \
		> $(BUILD)/$(1)/paths/global_route.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/paths/global_route.log; exit 1; }

$(BUILD)/$(1)/paths/path_classes_final.txt: $(BUILD)/$(1)/final/$(1).odb flow/path_classes.tcl
	@mkdir -p $$(dir $$@)
	$(call late_environment,$(1),paths) PATH_STAGE=final $$(LAYOUT_TOOL) flow/path_classes.tcl \
		> $(BUILD)/$(1)/paths/final.log 2>&1 || { tail -n 20 $(BUILD)/$(1)/paths/final.log; exit 1; }

.PHONY: paths-$(1)
paths-$(1): $(foreach stage,place global_route final,$(BUILD)/$(1)/paths/path_classes_$(stage).txt)

.PHONY: cts-$(1) route-$(1) finish-$(1) gds-$(1) views-$(1)
cts-$(1): $(BUILD)/$(1)/cts/$(1).odb
route-$(1): $(BUILD)/$(1)/route/$(1).odb
finish-$(1): $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).png
gds-$(1): $(BUILD)/$(1)/final/$(1).gds
views-$(1): $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call late_stages,$(level))))

layout: $(foreach level,$(FLOW_LEVELS),gds-$(level) finish-$(level)) $(foreach p,$(PARTITIONS),views-$(p))

# the main partition is the one that continuous integration places, and its placed netlist
# is the one proved equal to the RTL
check-floorplan: check-floorplan-tex_bank
equivalence_netlist_tex_bank := $(BUILD)/tex_bank/place/tex_bank.v
equivalence-tex_bank: $(BUILD)/tex_bank/place/tex_bank.v

# the check must reject a floorplan that breaks its rules, for the reasons listed with it, and
# print every line of the case's expected_lines
# $(1) case, $(2) further options
define expect_floorplan_failure
@mkdir -p $(BUILD)/flow
@if python3 scripts/check_floorplan.py --level tex_bank --def tests/cases/$(1)/tex_bank.def \
	--settings tests/cases/$(1)/settings.tcl $(2) > $(BUILD)/flow/check_$(1).log 2>&1; then \
	cat $(BUILD)/flow/check_$(1).log; echo "check-floorplan-bad: $(1) passed"; exit 1; fi
@for rule in $$(cat tests/cases/$(1)/expected_failures); do \
	grep -q "^FAIL $$rule" $(BUILD)/flow/check_$(1).log \
		|| { cat $(BUILD)/flow/check_$(1).log; echo "check-floorplan-bad: $(1) has no failure of $$rule"; exit 1; }; \
done
@if [ -f tests/cases/$(1)/expected_lines ]; then while IFS= read -r line; do grep -qF -- "$$line" $(BUILD)/flow/check_$(1).log \
	|| { cat $(BUILD)/flow/check_$(1).log; echo "check-floorplan-bad: $(1) lacks '$$line'"; exit 1; }; \
	done < tests/cases/$(1)/expected_lines; fi
endef

# The C0 case is a bank with one memory turned to face the east edge and a 64x256 beside it,
# which fail only where the settings place a single 256x256.
check-floorplan-bad: scripts/check_floorplan.py
	$(call expect_floorplan_failure,floorplan_bad,)
	$(call expect_floorplan_failure,floorplan_bad_c0,--top-settings flow/settings/tex_cache_c0.tcl)
	@echo "check-floorplan-bad: rejected as expected"

FORCE:
