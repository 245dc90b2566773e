# hand-off views of every level and stepping
HANDOFF_DIR ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(BUILD)/handoff_work
HANDOFF_STEPPINGS := a0 a1 b0 c0
HANDOFF_LEVELS := tex_bank tex_coalescer tex_cache
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_THREADS ?= 3

# finished layout of each stepping, with % for the level
HANDOFF_SOURCE_a0 ?= $(BUILD)/%/final
HANDOFF_SOURCE_a1 ?= $(BUILD)/%_a1/final
HANDOFF_SOURCE_b0 ?= $(BUILD)/b0/%/final
HANDOFF_SOURCE_c0 ?= $(BUILD)/c0/%/final
# B0 and C0 have constraints and settings of their own, named with this suffix (STEP in flow/flow.mk)
handoff_step_b0 := _b0
handoff_step_c0 := _c0
# Each view is written from the constraints that the level's sign-off configuration of the
# stepping names for the mode (func for the timing views, which serve both modes): A1 has its
# own bank constraints and keeps A0's elsewhere.
handoff_config_a0 = signoff/$(1).toml
handoff_config_a1 = signoff/$(1)_a1.toml
handoff_config_b0 = signoff/$(1)_b0.toml
handoff_config_c0 = signoff/$(1)_c0.toml
handoff_config = $(call handoff_config_$(1),$(2))

.PHONY: handoff handoff-check-bad

handoff_source = $(subst %,$(2),$(HANDOFF_SOURCE_$(1)))
handoff_inputs = $(addprefix $(call handoff_source,$(1),$(2))/$(2).,odb v spef gds)
handoff_partitions = $(if $(filter $(2),$(PARTITIONS)),,$(foreach p,$(PARTITIONS),$(HANDOFF_DIR)/$(1)/$(p)/$(p)))
handoff_views = $(foreach view,$(2).gds $(2).lef $(2).v $(2).spef $(foreach corner,$(HANDOFF_CORNERS),$(2)_$(corner).lib) \
	$(foreach mode,$(HANDOFF_MODES),$(2).$(mode).sdc),$(HANDOFF_DIR)/$(1)/$(2)/$(view))
handoff_environment = LEVEL=$(2) BUILD_DIR=$(BUILD) STAGE_DIR=$(HANDOFF_WORK)/$(1)/$(2) VIEW_DIR=$(HANDOFF_DIR)/$(1)/$(2) \
	SOURCE_DIR=$(call handoff_source,$(1),$(2)) STEPPING=$(1) PARTITION_VIEWS="$(call handoff_partitions,$(1),$(2))" \
	STEP=$(handoff_step_$(1))

# $(1) stepping, $(2) level
define handoff_level
$(HANDOFF_WORK)/$(1)/$(2)/inputs.sha256: FORCE
	@for file in $(call handoff_inputs,$(1),$(2)); do \
		test -s $$$$file || { echo "handoff: $$$$file is missing or empty"; exit 1; }; done
	@$$(call stamp,$$@,$(call handoff_inputs,$(1),$(2)) flow/common.tcl flow/settings/$(2)$(handoff_step_$(1)).tcl $(wildcard constraints/$(2)*.sdc) \
		$(call handoff_config,$(1),$(2)) flow/handoff.mk flow/handoff_constraints.py)

$(foreach view,gds v spef,$(HANDOFF_DIR)/$(1)/$(2)/$(2).$(view)): $(HANDOFF_WORK)/$(1)/$(2)/inputs.sha256
	@mkdir -p $$(dir $$@)
	cp $(call handoff_source,$(1),$(2))/$$(notdir $$@) $$@

$(HANDOFF_DIR)/$(1)/$(2)/$(2).lef: $(HANDOFF_WORK)/$(1)/$(2)/inputs.sha256 flow/handoff_abstract.tcl
	@mkdir -p $$(dir $$@)
	$(call handoff_environment,$(1),$(2)) $$(LAYOUT_TOOL) flow/handoff_abstract.tcl > $(HANDOFF_WORK)/$(1)/$(2)/abstract.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/$(1)/$(2)/abstract.log; exit 1; }

# one session a corner, so that each view holds only its own corner's delays
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/$(2)/$(2)_$(corner).lib): $(HANDOFF_DIR)/$(1)/$(2)/$(2)_%.lib: \
		$(HANDOFF_WORK)/$(1)/$(2)/inputs.sha256 flow/handoff_views.tcl flow/handoff_constraints.py \
		$(foreach stem,$(call handoff_partitions,$(1),$(2)),$(stem)_%.lib)
	@mkdir -p $$(dir $$@)
	sdc=$$$$(python3 flow/handoff_constraints.py $(call handoff_config,$(1),$(2)) func) || exit 1; \
	$(call handoff_environment,$(1),$(2)) CORNERS=$$* SDC=$$$$sdc \
		$$(LAYOUT_TOOL) flow/handoff_views.tcl > $(HANDOFF_WORK)/$(1)/$(2)/liberty_$$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/$(1)/$(2)/liberty_$$*.log; exit 1; }

# each mode at the sign-off corners, with its port budgets resolved on the extracted tree
$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(1)/$(2)/$(2).$(mode).sdc): $(HANDOFF_DIR)/$(1)/$(2)/$(2).%.sdc: \
		$(HANDOFF_WORK)/$(1)/$(2)/inputs.sha256 flow/handoff_sdc.tcl flow/handoff_constraints.py \
		$(foreach stem,$(call handoff_partitions,$(1),$(2)),$(foreach corner,$(CORNERS),$(stem)_$(corner).lib))
	@mkdir -p $$(dir $$@)
	sdc=$$$$(python3 flow/handoff_constraints.py $(call handoff_config,$(1),$(2)) $$*) || exit 1; \
	$(call handoff_environment,$(1),$(2)) CORNERS="$(CORNERS)" MODE=$$* SDC=$$$$sdc \
		$$(LAYOUT_TOOL) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$*.log 2>&1 \
		|| { tail -n 20 $(HANDOFF_WORK)/$(1)/$(2)/sdc_$$*.log; exit 1; }

$(HANDOFF_DIR)/$(1)/$(2)/manifest.txt: $(call handoff_views,$(1),$(2)) flow/handoff_manifest.py
	python3 flow/handoff_manifest.py --folder $(HANDOFF_DIR)/$(1)/$(2) --stepping $(1) --level $(2) \
		--source $(call handoff_source,$(1),$(2)) --work $(HANDOFF_WORK)/$(1)/$(2) > $$@.new && mv $$@.new $$@

.PHONY: handoff-$(1)-$(2)
handoff-$(1)-$(2): $(HANDOFF_DIR)/$(1)/$(2)/manifest.txt flow/handoff_check.py
	python3 flow/handoff_check.py --folder $(HANDOFF_DIR)/$(1)/$(2) --level $(2) \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --config $(call handoff_config,$(1),$(2))
endef
$(foreach stepping,$(HANDOFF_STEPPINGS),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(stepping),$(level)))))

define handoff_stepping
.PHONY: handoff-$(1)
handoff-$(1): $(foreach level,$(HANDOFF_LEVELS),handoff-$(1)-$(level))
endef
$(foreach stepping,$(HANDOFF_STEPPINGS),$(eval $(call handoff_stepping,$(stepping))))

# the view sessions are short and run beside other work, so they take fewer threads than the layout
$(HANDOFF_DIR)/%: LAYOUT_THREADS = $(HANDOFF_THREADS)

handoff: handoff-a0 handoff-check-bad handoff-a1 handoff-b0 handoff-c0

# the check must reject a level that lacks a view, a timing view that lacks a pin, a fast view
# that is the slow one, and views written from constraints other than the configuration's (A0's
# bank views judged against A1's configuration)
handoff_bad = $(HANDOFF_WORK)/bad
handoff_good = $(HANDOFF_DIR)/a0/tex_bank
expect_handoff_failure = python3 flow/handoff_check.py --folder $(handoff_bad)/$(1) --level tex_bank \
		--corners $(HANDOFF_CORNERS) --modes $(HANDOFF_MODES) --config $(or $(3),signoff/tex_bank.toml) > $(handoff_bad)/$(1).log 2>&1 \
		&& { cat $(handoff_bad)/$(1).log; echo "handoff-check-bad: $(1) passed"; exit 1; }; \
	grep -q "^FAIL $(2):" $(handoff_bad)/$(1).log \
		|| { cat $(handoff_bad)/$(1).log; echo "handoff-check-bad: $(1) did not fail on $(2)"; exit 1; }

handoff-check-bad: handoff-a0-tex_bank
	@rm -rf $(handoff_bad) && mkdir -p $(handoff_bad)
	@cp -r $(handoff_good) $(handoff_bad)/missing_file && rm $(handoff_bad)/missing_file/tex_bank.lef
	@$(call expect_handoff_failure,missing_file,files)
	@cp -r $(handoff_good) $(handoff_bad)/missing_pin
	@sed -i '/^    pin("scan_en") {/,/^    }/d' $(handoff_bad)/missing_pin/tex_bank_typical.lib
	@$(call expect_handoff_failure,missing_pin,liberty_pins)
	@cp -r $(handoff_good) $(handoff_bad)/same_corner
	@cp $(handoff_bad)/same_corner/tex_bank_slow.lib $(handoff_bad)/same_corner/tex_bank_fast.lib
	@$(call expect_handoff_failure,same_corner,corners)
	@cp -r $(handoff_good) $(handoff_bad)/other_constraints
	@$(call expect_handoff_failure,other_constraints,constraints,signoff/tex_bank_a1.toml)
	@echo "handoff-check-bad: rejected as expected"
