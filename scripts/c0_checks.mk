# C0's checks take the rules of A0 and B0 in C0's build folder, with its memory's view and model.
# Like B0's, they read the layouts as they stand and build none.
C0_CHECK_BUILD ?= $(BUILD)/c0
c0_check_make = $(MAKE) --no-print-directory BUILD=$(C0_CHECK_BUILD) STEP=_c0 SRAM_VIEW=$(C0_SRAM_VIEW) SRAM_MODEL=$(C0_SRAM_MODEL)

.PHONY: c0-check-own c0-check-flat-timing c0-check-floorplan check-floorplan-as-placed

# make c0-check-own OWN_STAGE=final for the finished layouts
c0-check-own:
	$(c0_check_make) check-own

# the top by default, a partition alone with FLAT_LEVEL
c0-check-flat-timing:
	$(c0_check_make) check-flat-timing

c0-check-floorplan:
	$(c0_check_make) check-floorplan-as-placed

# the floorplan check on each level's placed DEF, with the partitions' abstracts and chain
# lengths at the top; every level runs, and a missing file fails its level
placed_floorplan_inputs = $(BUILD)/$(1)/place/$(1).def $(call block_lefs,$(1)) $(call block_chains,$(1))
floorplan_as_placed = missing=""; for file in $(call placed_floorplan_inputs,$(1)); do [ -f $$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "FAIL $(1): no$$missing"; failed="$$failed $(1)"; \
	elif ! python3 scripts/check_floorplan.py $(call floorplan_check_options,$(1),$(BUILD)/$(1)/place/$(1).def); then \
		failed="$$failed $(1)"; fi;

check-floorplan-as-placed: scripts/check_floorplan.py
	@failed=""; $(foreach level,$(FLOW_LEVELS),$(call floorplan_as_placed,$(level))) \
	if [ -n "$$failed" ]; then echo "floorplan check failed:$$failed"; exit 1; fi; echo "floorplan check passed"
