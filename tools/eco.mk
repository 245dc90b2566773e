BUILD ?= build
ECO_THREADS ?= 4
ECO_TRIAL := $(BUILD)/eco_trial

.PHONY: eco-trial-tex_bank eco-trial-equivalence-tex_bank

# trial A1 change on the placed bank
$(ECO_TRIAL)/start/tex_bank.odb: $(BUILD)/tex_bank/place/tex_bank.odb
	mkdir -p $(dir $@)
	cp $< $@
	cp $(BUILD)/tex_bank/place/tex_bank.def $(dir $@)

$(ECO_TRIAL)/tex_bank.odb: $(ECO_TRIAL)/start/tex_bank.odb eco/a1_bank_trial.tcl flow/common.tcl \
		flow/settings/tex_bank.tcl constraints/tex_bank.func.sdc constraints/tex_bank.sdc
	LEVEL=tex_bank STAGE_DIR=$(ECO_TRIAL) SDC=constraints/tex_bank.func.sdc ECO_START=$< \
		laypnr -no_splash -threads $(ECO_THREADS) -exit eco/a1_bank_trial.tcl > $(ECO_TRIAL)/eco.log 2>&1 \
		|| { tail -n 30 $(ECO_TRIAL)/eco.log; exit 1; }

eco-trial-tex_bank: $(ECO_TRIAL)/tex_bank.odb
	@cat $(ECO_TRIAL)/slack.txt

# copies of the RTL: A0 as committed, A1 with the patch applied
eco_nldm := $(FLOW_HOME)/platforms/asap7/lib/NLDM
eco_libs := $(foreach flavor,RVT LVT SLVT,\
	$(foreach group,INVBUF SIMPLE AO OA,$(wildcard $(eco_nldm)/asap7sc7p5t_$(group)_$(flavor)_SS_nldm_2*.lib.gz)) \
	$(eco_nldm)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
	$(eco_nldm)/fakeram7_64x256.lib
eco_bank_rtl = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/bank/*.sv))

$(ECO_TRIAL)/a0/rtl.stamp: $(eco_bank_rtl) $(wildcard rtl/common/*.svh) constraints/tex_bank.func.sdc constraints/tex_bank.sdc
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp -r rtl constraints $(dir $@)
	touch $@

$(ECO_TRIAL)/a1/rtl.stamp: $(ECO_TRIAL)/a0/rtl.stamp eco/a1_bank.patch
	rm -rf $(dir $@) && mkdir -p $(dir $@)
	cp -r $(ECO_TRIAL)/a0/rtl $(ECO_TRIAL)/a0/constraints $(dir $@)
	patch -p1 -d $(dir $@) < eco/a1_bank.patch
	touch $@

# synthesis of the patched RTL, whose inner stages guide the proof
$(ECO_TRIAL)/a1/synth/tex_bank.v: $(ECO_TRIAL)/a1/rtl.stamp tools/synth.tcl
	cd $(ECO_TRIAL)/a1 && gatesyn $(CURDIR)/tools/synth.tcl tex_bank synth $(eco_bank_rtl) > synth.log 2>&1 \
		|| { tail -n 20 synth.log; exit 1; }

$(ECO_TRIAL)/%/reference.v: $(ECO_TRIAL)/%/rtl.stamp
	cd $(ECO_TRIAL)/$* && gatesyn ref --top tex_bank $(addprefix --lib ,$(eco_libs)) -I rtl/common \
		--remove-port scan_out --findings reference.v.findings -o reference.v $(eco_bank_rtl) > reference.log 2>&1 \
		|| { tail -n 20 reference.log; exit 1; }

# $(1) job folder, $(2) reference, $(3) netlist, $(4) inner stages of its synthesis
define eco_prove
python3 tools/equivalence_job.py --work $(1) --top tex_bank --reference $(2) --netlist $(3) \
	--stages $(4) --remove-port scan_out --clock core_clk --constant scan_en=0 \
	$(addprefix --lib ,$(eco_libs))
cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_status; tail -n 1 eqcheck.out
endef

# The A1 netlist must match the patched RTL, the A0 netlist the committed one, and the A1
# netlist must differ from the committed RTL, which shows that the proof sees the change.
eco-trial-equivalence-tex_bank: $(ECO_TRIAL)/tex_bank.odb $(ECO_TRIAL)/a0/reference.v $(ECO_TRIAL)/a1/reference.v \
		$(ECO_TRIAL)/a1/synth/tex_bank.v
	$(call eco_prove,$(ECO_TRIAL)/equivalence/a1,$(ECO_TRIAL)/a1/reference.v,$(ECO_TRIAL)/tex_bank.v,$(ECO_TRIAL)/a1/synth/stages)
	$(call eco_prove,$(ECO_TRIAL)/equivalence/a0,$(ECO_TRIAL)/a0/reference.v,$(ECO_TRIAL)/tex_bank_a0.v,$(BUILD)/tex_bank/synth/stages)
	$(call eco_prove,$(ECO_TRIAL)/equivalence/a1_against_a0,$(ECO_TRIAL)/a0/reference.v,$(ECO_TRIAL)/tex_bank.v,$(ECO_TRIAL)/a1/synth/stages)
	test "$$(cat $(ECO_TRIAL)/equivalence/a1/exit_status)" = 0
	test "$$(cat $(ECO_TRIAL)/equivalence/a0/exit_status)" = 0
	test "$$(cat $(ECO_TRIAL)/equivalence/a1_against_a0/exit_status)" = 1

# A1 partitions: synthesis of the patched RTL, whose inner stages guide the proofs, and its
# reference netlist; both run in the copy, where the include folder and constraints resolve
a1_rtl_tex_bank = $(eco_bank_rtl)
a1_rtl_tex_coalescer = $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/coalescer/*.sv))

define a1_proofs
$(BUILD)/$(1)_a1/synth/$(1).v: $(BUILD)/a1/rtl.stamp tools/synth.tcl
	mkdir -p $$(dir $$@)
	cd $(BUILD)/a1 && gatesyn $(CURDIR)/tools/synth.tcl $(1) $$(abspath $$(dir $$@)) $(a1_rtl_$(1)) \
		> $$(abspath $$(dir $$@))/$(1).log 2>&1 || { tail -n 20 $$(dir $$@)/$(1).log; exit 1; }

$(BUILD)/$(1)_a1/equivalence/reference.v: $(BUILD)/a1/rtl.stamp
	mkdir -p $$(dir $$@)
	cd $(BUILD)/a1 && gatesyn ref --top $(1) $(addprefix --lib ,$(eco_libs)) -I rtl/common \
		--remove-port scan_out --findings $$(abspath $$@).findings -o $$(abspath $$@) $(a1_rtl_$(1)) \
		> $$(abspath $$@).log 2>&1 || { tail -n 20 $$@.log; exit 1; }

# The A1 netlist must match the patched RTL and differ from the frozen one, which shows that the
# proof sees the change; the A0 netlist must match the frozen RTL under the same settings.
equivalence-a1-$(1): $(BUILD)/$(1)_a1/final/$(1).v $(BUILD)/$(1)_a1/equivalence/reference.v \
		$(BUILD)/$(1)_a1/synth/$(1).v $(BUILD)/$(1)/equivalence/reference.v $(BUILD)/$(1)/final/$(1).v
	$$(call a1_prove,$(1),a1,$(BUILD)/$(1)_a1/equivalence/reference.v,$(BUILD)/$(1)_a1/final/$(1).v,$(BUILD)/$(1)_a1/synth/stages)
	$$(call a1_prove,$(1),a1_against_a0,$(BUILD)/$(1)/equivalence/reference.v,$(BUILD)/$(1)_a1/final/$(1).v,$(BUILD)/$(1)_a1/synth/stages)
	$$(call a1_prove,$(1),a0,$(BUILD)/$(1)/equivalence/reference.v,$(BUILD)/$(1)/final/$(1).v,$(BUILD)/$(1)/synth/stages)
	@for job in a1:0 a1_against_a0:1 a0:0; do \
		status=$$$$(cat $(BUILD)/$(1)_a1/equivalence/$$$${job%:*}/exit_status); \
		echo "equivalence-a1-$(1): $$$${job%:*} exit $$$$status, expected $$$${job#*:}"; \
		test "$$$$status" = "$$$${job#*:}" || exit 1; done

.PHONY: synth-a1-$(1) equivalence-a1-$(1)
synth-a1-$(1): $(BUILD)/$(1)_a1/synth/$(1).v
endef

# $(1) level, $(2) job, $(3) reference, $(4) netlist, $(5) inner stages of its synthesis
define a1_prove
python3 tools/equivalence_job.py --work $(BUILD)/$(1)_a1/equivalence/$(2) --top $(1) --reference $(3) --netlist $(4) \
	--stages $(5) --remove-port scan_out $(addprefix --clock ,$(equivalence_clocks_$(1))) \
	$(addprefix --constant ,$(equivalence_constants_$(1))) $(addprefix --lib ,$(eco_libs))
cd $$(realpath $(BUILD)/$(1)_a1/equivalence/$(2)) && eqcheck --config job.yaml > eqcheck.out 2>&1; echo $$? > exit_status; \
	tail -n 1 eqcheck.out
endef

$(foreach level,tex_bank tex_coalescer,$(eval $(call a1_proofs,$(level))))
