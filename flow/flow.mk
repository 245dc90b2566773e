FLOW_LEVELS := tex_bank tex_coalescer tex_cache
PARTITIONS := tex_bank tex_coalescer
IMAGE_TOOL ?= openroad -no_splash -exit

ifndef LAYOUT_TOOL
include tools/layout.mk
endif

.PHONY: floorplan place check-floorplan check-floorplan-bad FORCE

# netlists and constraints, overridable per level while a level has no synthesis yet
$(foreach level,$(FLOW_LEVELS),$(eval NETLIST_$(level) ?= $(BUILD)/$(level)/synth/$(level).v))
$(foreach level,$(FLOW_LEVELS),$(eval SDC_$(level) ?= constraints/$(level).func.sdc))

pdn_script = $(if $(filter $(1),$(PARTITIONS)),flow/pdn_partition.tcl,flow/pdn_top.tcl)
level_sdcs = $(SDC_$(1)) $(wildcard constraints/$(1).sdc)

# the top takes the partitions as blocks, by the views of their placed layouts for now
block_lefs = $(if $(filter $(1),$(PARTITIONS)),,$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lef))
block_libs = $(if $(filter $(1),$(PARTITIONS)),,$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/abstract/$(p).lib))

floorplan_inputs = $(NETLIST_$(1)) $(call level_sdcs,$(1)) flow/common.tcl flow/settings/$(1).tcl \
	flow/floorplan_$(1).tcl $(call pdn_script,$(1)) flow/scan_swap.tcl $(call block_lefs,$(1)) $(call block_libs,$(1))
place_inputs = $(BUILD)/$(1)/floorplan/$(1).odb $(call level_sdcs,$(1)) flow/common.tcl flow/settings/$(1).tcl \
	flow/place.tcl flow/spares.tcl flow/scan_stitch.tcl $(call block_libs,$(1))
abstract_inputs = $(BUILD)/$(1)/place/$(1).odb $(call level_sdcs,$(1)) flow/common.tcl flow/settings/$(1).tcl \
	flow/abstract.tcl

layout_environment = LEVEL=$(1) BUILD_DIR=$(BUILD) STAGE_DIR=$(BUILD)/$(1)/$(2) NETLIST=$(NETLIST_$(1)) SDC=$(SDC_$(1)) \
	BLOCK_LEFS="$(call block_lefs,$(1))" BLOCK_LIBS="$(call block_libs,$(1))"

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

$(BUILD)/$(1)/place/$(1).v $(BUILD)/$(1)/place/$(1).def: $(BUILD)/$(1)/place/$(1).odb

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
	python3 scripts/check_floorplan.py --level $(1) --def $(BUILD)/$(1)/place/$(1).def --settings flow/settings/$(1).tcl \
		$(foreach lef,$(call block_lefs,$(1)),--lef $(lef))
endef
$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level,$(level))))

floorplan: $(addprefix floorplan-,$(FLOW_LEVELS))
place: $(addprefix place-,$(FLOW_LEVELS))

# the main partition is the one that continuous integration places, and its placed netlist
# is the one proved equal to the RTL
check-floorplan: check-floorplan-tex_bank
equivalence_netlist_tex_bank := $(BUILD)/tex_bank/place/tex_bank.v
equivalence-tex_bank: $(BUILD)/tex_bank/place/tex_bank.v

# the check must reject a floorplan that breaks its rules, for the reasons listed with it
check-floorplan-bad: scripts/check_floorplan.py
	@mkdir -p $(BUILD)/flow
	@if python3 scripts/check_floorplan.py --level tex_bank --def tests/cases/floorplan_bad/tex_bank.def \
		--settings tests/cases/floorplan_bad/settings.tcl > $(BUILD)/flow/check_floorplan_bad.log 2>&1; then \
		cat $(BUILD)/flow/check_floorplan_bad.log; echo "check-floorplan-bad: the bad case passed"; exit 1; fi
	@for rule in $$(cat tests/cases/floorplan_bad/expected_failures); do \
		grep -q "^FAIL $$rule" $(BUILD)/flow/check_floorplan_bad.log \
			|| { cat $(BUILD)/flow/check_floorplan_bad.log; echo "check-floorplan-bad: no failure of $$rule"; exit 1; }; \
	done
	@echo "check-floorplan-bad: rejected as expected"

FORCE:
