.PHONY: synth-tex_bank synth-tex_coalescer synth-tex_cache FORCE

# sources of each level; the top reads only the partitions' port lists. A stepping with its
# own layout (STEP, flow/flow.mk) has its own RTL tree and constraints.
RTL_ROOT := rtl$(STEP)
# the memory of a stepping's banks (C0 has one fakeram7_256x256 in place of four)
SRAM_VIEW ?= fakeram7_64x256
common_rtl := $(sort $(wildcard $(RTL_ROOT)/common/*.sv))
rtl_includes := $(wildcard $(RTL_ROOT)/common/*.svh)
tex_bank_rtl := $(common_rtl) $(sort $(wildcard $(RTL_ROOT)/bank/*.sv))
tex_coalescer_rtl := $(common_rtl) $(sort $(wildcard $(RTL_ROOT)/coalescer/*.sv))
tex_cache_rtl := $(common_rtl) $(sort $(wildcard $(RTL_ROOT)/top/*.sv)) $(RTL_ROOT)/bank/tex_bank.sv $(RTL_ROOT)/coalescer/tex_coalescer.sv

synth_inputs = $($(1)_rtl) $(rtl_includes) constraints/$(1)$(STEP).sdc constraints/$(1)$(STEP).func.sdc /opt/signoff/sdc.tcl tools/synth.tcl

synthesize = SYNTH_SDC=constraints/$(1)$(STEP).func.sdc SYNTH_INCLUDE=$(RTL_ROOT)/common SYNTH_SRAM=$(SRAM_VIEW) gatesyn tools/synth.tcl $(1) $(BUILD)/$(1)/synth $($(1)_rtl) > $(BUILD)/$(1)/synth/$(1).log 2>&1 \
	|| { tail -n 20 $(BUILD)/$(1)/synth/$(1).log; exit 1; }

synth: synth-tex_bank synth-tex_coalescer synth-tex_cache

synth-tex_bank: $(BUILD)/tex_bank/synth/tex_bank.v
synth-tex_coalescer: $(BUILD)/tex_coalescer/synth/tex_coalescer.v
synth-tex_cache: $(BUILD)/tex_cache/synth/tex_cache.v

# content stamps, rewritten only when an input changes
$(BUILD)/%/synth/inputs.sha256: FORCE
	@$(call stamp,$@,$(call synth_inputs,$*))

$(BUILD)/tex_bank/synth/tex_bank.v: $(BUILD)/tex_bank/synth/inputs.sha256
	$(call synthesize,tex_bank)

$(BUILD)/tex_coalescer/synth/tex_coalescer.v: $(BUILD)/tex_coalescer/synth/inputs.sha256
	$(call synthesize,tex_coalescer)

$(BUILD)/tex_cache/synth/tex_cache.v: $(BUILD)/tex_cache/synth/inputs.sha256
	$(call synthesize,tex_cache)

FORCE:
