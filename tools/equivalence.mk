.PHONY: equivalence-tex_bank equivalence-tex_coalescer equivalence-tex_cache

# netlists under proof, which the layout flow may point at placed netlists
equivalence_netlist_tex_bank ?= $(BUILD)/tex_bank/synth/tex_bank.v
equivalence_netlist_tex_coalescer ?= $(BUILD)/tex_coalescer/synth/tex_coalescer.v
equivalence_netlist_tex_cache ?= $(BUILD)/tex_cache/synth/tex_cache.v

# every flavor that repair may place, slow corner
nldm := $(FLOW_HOME)/platforms/asap7/lib/NLDM
equivalence_libs := $(foreach flavor,RVT LVT SLVT,\
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(nldm)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib.gz)) \
	$(nldm)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
	$(nldm)/$(SRAM_VIEW).lib

equivalence_boxes_tex_cache := --blackbox tex_bank --blackbox tex_coalescer
equivalence_clocks_tex_bank := core_clk
equivalence_clocks_tex_coalescer := core_clk
equivalence_clocks_tex_cache := core_clk ring_clk
equivalence_constants_tex_bank := scan_en=0
equivalence_constants_tex_coalescer := scan_en=0
equivalence_constants_tex_cache := scan_en=0 scan_mode=0

# reference from the RTL, without the scan outputs that layout rewires
.PRECIOUS: $(BUILD)/%/equivalence/rtl.sha256

$(BUILD)/%/equivalence/rtl.sha256: FORCE
	@$(call stamp,$@,$($*_rtl) $(rtl_includes))

$(BUILD)/%/equivalence/reference.v: $(BUILD)/%/equivalence/rtl.sha256
	gatesyn ref --top $* $(addprefix --lib ,$(equivalence_libs)) $(equivalence_boxes_$*) -I $(RTL_ROOT)/common \
		--remove-port scan_out --findings $@.findings -o $@ $($*_rtl) > $@.log 2>&1 \
		|| { tail -n 20 $@.log; exit 1; }

# eqcheck takes no path through a link and no input in its own folder, so it runs in the
# real build folder with its inputs copied one level below
define prove
python3 tools/equivalence_job.py --work $(BUILD)/$(1)/equivalence/job --top $(1) \
	--reference $(BUILD)/$(1)/equivalence/reference.v --netlist $(equivalence_netlist_$(1)) \
	--stages $(BUILD)/$(1)/synth/stages --remove-port scan_out \
	$(addprefix --clock ,$(equivalence_clocks_$(1))) $(addprefix --constant ,$(equivalence_constants_$(1))) \
	$(addprefix --lib ,$(equivalence_libs))
(cd $$(realpath $(BUILD)/$(1)/equivalence/job) && eqcheck --config job.yaml > eqcheck.out 2>&1); \
	status=$$?; tail -n 1 $(BUILD)/$(1)/equivalence/job/eqcheck.out; exit $$status
endef

# the netlists are expanded late, so that a makefile read after this one can name them
.SECONDEXPANSION:

equivalence-tex_bank: $(BUILD)/tex_bank/equivalence/reference.v $$(equivalence_netlist_tex_bank)
	$(call prove,tex_bank)

equivalence-tex_coalescer: $(BUILD)/tex_coalescer/equivalence/reference.v $$(equivalence_netlist_tex_coalescer)
	$(call prove,tex_coalescer)

equivalence-tex_cache: $(BUILD)/tex_cache/equivalence/reference.v $$(equivalence_netlist_tex_cache)
	$(call prove,tex_cache)
