A1_PARTITIONS := tex_bank tex_coalescer
A1_RTL := $(BUILD)/a1
XOR_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: a1 check-xor-bad

# the patched RTL: a copy of the frozen RTL with every A1 patch applied
a1_patches := $(sort $(wildcard eco/a1_bank.patch eco/a1_coalescer.patch))

$(A1_RTL)/rtl.sha256: FORCE
	@$(call stamp,$@,$(sort $(wildcard rtl/*/*.sv rtl/*/*.svh constraints/*.sdc)) $(a1_patches))

$(A1_RTL)/rtl.stamp: $(A1_RTL)/rtl.sha256
	rm -rf $(A1_RTL)/rtl $(A1_RTL)/constraints
	cp -r rtl constraints $(A1_RTL)/
	for patch in $(a1_patches); do patch -p1 --no-backup-if-mismatch -d $(A1_RTL) < $$patch || exit 1; done
	touch $@

# constraints of each A1 partition
a1_sdc_tex_bank := constraints/tex_bank_a1.func.sdc
a1_sdc_tex_coalescer := constraints/tex_coalescer.func.sdc
a1_sdcs = $(a1_sdc_$(1)) $(wildcard $(basename $(basename $(a1_sdc_$(1)))).sdc)

a1_script_tex_bank := eco/a1_bank.tcl
a1_script_tex_coalescer := eco/a1_coalescer.tcl

a1_final = $(BUILD)/$(1)_a1/final
a1_inputs = $(BUILD)/$(1)/final/$(1).odb $(BUILD)/$(1)/final/$(1).spef $(a1_script_$(1)) eco/eco_common.tcl \
	flow/common.tcl flow/reports.tcl flow/settings/$(1).tcl $(call a1_sdcs,$(1))
a1_views_inputs = $(call a1_final,$(1))/$(1).odb $(call a1_final,$(1))/$(1).spef eco/views.tcl flow/common.tcl \
	flow/settings/$(1).tcl $(call a1_sdcs,$(1))

# The change is made on the routed A0 database of the partition, and the A1 views are written
# from the result exactly as A0's are.
define a1_partition
$(call a1_final,$(1))/inputs.sha256: $(call a1_inputs,$(1)) FORCE
	@$$(call stamp,$$@,$(call a1_inputs,$(1)))

$(call a1_final,$(1))/$(1).odb: $(call a1_final,$(1))/inputs.sha256
	LEVEL=$(1) BUILD_DIR=$(BUILD) STAGE_DIR=$(call a1_final,$(1)) SDC=$(a1_sdc_$(1)) CORNERS="$(CORNERS)" \
		ECO_START=$(BUILD)/$(1)/final/$(1).odb ECO_START_SPEF=$(BUILD)/$(1)/final/$(1).spef \
		$$(LAYOUT_TOOL) $(a1_script_$(1)) > $(call a1_final,$(1))/eco.log 2>&1 \
		|| { tail -n 30 $(call a1_final,$(1))/eco.log; exit 1; }
	@cat $(call a1_final,$(1))/slack.txt

$(foreach file,def v lef spef,$(call a1_final,$(1))/$(1).$(file)): $(call a1_final,$(1))/$(1).odb

$(call a1_final,$(1))/gds.sha256: $(call a1_final,$(1))/$(1).def flow/gds.py FORCE
	@$$(call stamp,$$@,$(call a1_final,$(1))/$(1).def flow/gds.py)

$(call a1_final,$(1))/$(1).gds: $(call a1_final,$(1))/gds.sha256
	$$(GDS_TOOL) flow/gds.py -rd def_file=$(call a1_final,$(1))/$(1).def -rd out_file=$$@ \
		-rd technology=$(platform_dir)/KLayout/asap7.lyt -rd allow_empty='fakeram7_.*' \
		-rd lef_files="$(platform_dir)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(platform_dir)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
			$(platform_dir)/lef/fakeram7_64x256.lef" \
		-rd gds_files="$(foreach flavor,R L SL,$(platform_dir)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds)" \
		> $(call a1_final,$(1))/gds.log 2>&1 || { tail -n 20 $(call a1_final,$(1))/gds.log; exit 1; }
	@tail -n 1 $(call a1_final,$(1))/gds.log

$(BUILD)/$(1)_a1/views/inputs.sha256: $(call a1_views_inputs,$(1)) FORCE
	@$$(call stamp,$$@,$(call a1_views_inputs,$(1)))

$(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)_a1/views/$(1)_$(corner).lib): $(BUILD)/$(1)_a1/views/inputs.sha256
	LEVEL=$(1) STAGE_DIR=$(BUILD)/$(1)_a1/views FINAL_DIR=$(call a1_final,$(1)) SDC=$(a1_sdc_$(1)) \
		CORNERS=$$(patsubst $(BUILD)/$(1)_a1/views/$(1)_%.lib,%,$$@) \
		$$(LAYOUT_TOOL) eco/views.tcl > $$(basename $$@).log 2>&1 || { tail -n 20 $$(basename $$@).log; exit 1; }

# every layer below M1 must match A0
check-xor-$(1): $(call a1_final,$(1))/$(1).gds $(BUILD)/$(1)/final/$(1).gds eco/xor_base_layers.py
	$(XOR_PYTHON) eco/xor_base_layers.py $(BUILD)/$(1)/final/$(1).gds $(call a1_final,$(1))/$(1).gds \
		--report $(call a1_final,$(1))/xor.txt > $(call a1_final,$(1))/xor.log 2>&1 \
		|| { cat $(call a1_final,$(1))/xor.log; exit 1; }
	@tail -n 1 $(call a1_final,$(1))/xor.txt

.PHONY: a1-$(1) eco-$(1) views-a1-$(1) check-xor-$(1)
eco-$(1): $(call a1_final,$(1))/$(1).odb
views-a1-$(1): $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)_a1/views/$(1)_$(corner).lib)
a1-$(1): eco-$(1) $(call a1_final,$(1))/$(1).gds views-a1-$(1) check-xor-$(1) synth-a1-$(1) equivalence-a1-$(1)
endef
$(foreach level,$(A1_PARTITIONS),$(eval $(call a1_partition,$(level))))

# The top keeps its own A0 layout and takes the A1 partitions by their abstracts and GDS, so
# its A1 database, netlist and parasitics are copies of A0's.
a1_top_final := $(call a1_final,tex_cache)
a1_partition_lefs := $(foreach p,$(A1_PARTITIONS),$(call a1_final,$(p))/$(p).lef)
a1_partition_gds := $(foreach p,$(A1_PARTITIONS),$(call a1_final,$(p))/$(p).gds)

# The finished layout's files other than the database come from its recipe without one of
# their own, so make would not see them change: both steps go by content stamps.
a1_top_sources := $(foreach file,def v spef odb sdc,$(BUILD)/tex_cache/final/tex_cache.$(file))

$(a1_top_final)/copy.sha256: $(a1_top_sources) FORCE
	@$(call stamp,$@,$(a1_top_sources))

$(foreach file,def v spef odb sdc,$(a1_top_final)/tex_cache.$(file)): $(a1_top_final)/copy.sha256
	cp $(BUILD)/tex_cache/final/$(notdir $@) $@

$(a1_top_final)/gds.sha256: $(a1_top_final)/tex_cache.def flow/gds.py $(a1_partition_lefs) $(a1_partition_gds) FORCE
	@$(call stamp,$@,$(a1_top_final)/tex_cache.def flow/gds.py $(a1_partition_lefs) $(a1_partition_gds))

$(a1_top_final)/tex_cache.gds: $(a1_top_final)/gds.sha256
	mkdir -p $(dir $@)
	$(GDS_TOOL) flow/gds.py -rd def_file=$(a1_top_final)/tex_cache.def -rd out_file=$@ \
		-rd technology=$(platform_dir)/KLayout/asap7.lyt -rd allow_empty='fakeram7_.*' \
		-rd lef_files="$(platform_dir)/lef/asap7_tech_1x_201209.lef $(foreach flavor,R L SL,$(platform_dir)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
			$(platform_dir)/lef/fakeram7_64x256.lef $(abspath $(a1_partition_lefs))" \
		-rd gds_files="$(foreach flavor,R L SL,$(platform_dir)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) $(abspath $(a1_partition_gds))" \
		> $(a1_top_final)/gds.log 2>&1 || { tail -n 20 $(a1_top_final)/gds.log; exit 1; }
	@tail -n 1 $(a1_top_final)/gds.log

check-xor-tex_cache: $(a1_top_final)/tex_cache.gds $(BUILD)/tex_cache/final/tex_cache.gds eco/xor_base_layers.py
	$(XOR_PYTHON) eco/xor_base_layers.py $(BUILD)/tex_cache/final/tex_cache.gds $(a1_top_final)/tex_cache.gds \
		--report $(a1_top_final)/xor.txt > $(a1_top_final)/xor.log 2>&1 || { cat $(a1_top_final)/xor.log; exit 1; }
	@tail -n 1 $(a1_top_final)/xor.txt

.PHONY: a1-tex_cache check-xor-tex_cache
a1-tex_cache: $(foreach file,def v spef odb sdc gds,$(a1_top_final)/tex_cache.$(file)) check-xor-tex_cache

a1: $(addprefix a1-,$(A1_PARTITIONS)) a1-tex_cache

# The XOR must pass a metal-only change and reject a cell moved by one site, on a few kit cells
# laid out by the case script.
check-xor-bad: eco/xor_case.py eco/xor_base_layers.py
	@mkdir -p $(BUILD)/checks
	@$(XOR_PYTHON) eco/xor_case.py --out $(BUILD)/checks/xor_case > $(BUILD)/checks/xor_case.log 2>&1 \
		|| { cat $(BUILD)/checks/xor_case.log; exit 1; }
	@$(XOR_PYTHON) eco/xor_base_layers.py $(BUILD)/checks/xor_case/a0.gds $(BUILD)/checks/xor_case/a1_metal.gds \
		> $(BUILD)/checks/xor_metal.log 2>&1 \
		|| { cat $(BUILD)/checks/xor_metal.log; echo "check-xor-bad: a metal-only change failed"; exit 1; }
	@if $(XOR_PYTHON) eco/xor_base_layers.py $(BUILD)/checks/xor_case/a0.gds $(BUILD)/checks/xor_case/a1_moved.gds \
		> $(BUILD)/checks/xor_moved.log 2>&1; then \
		cat $(BUILD)/checks/xor_moved.log; echo "check-xor-bad: the moved cell passed"; exit 1; fi
	@grep -q '^FAIL layer 7/0:' $(BUILD)/checks/xor_moved.log \
		|| { cat $(BUILD)/checks/xor_moved.log; echo "check-xor-bad: no difference on the gate layer"; exit 1; }
	@echo "check-xor-bad: the metal change passed and the moved cell was rejected"
