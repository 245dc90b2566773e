BUILD ?= build

ifndef FLAT_TIMING_TOOL
include tools/flat_timing.mk
endif

.PHONY: check-flat-timing check-flat-timing-bad

# the top by default, and a partition by itself with FLAT_LEVEL=tex_bank or tex_coalescer
FLAT_LEVEL ?= tex_cache
# the stepping: empty for A0, _a1 for the A1 layouts
FLAT_STEP ?=
FLAT_MODES := func shift
FLAT_CORNERS := slow fast
FLAT_BUILD = $(BUILD)/flat_timing/$(FLAT_LEVEL)$(FLAT_STEP)
flat_partitions_tex_cache := tex_bank tex_coalescer
flat_instances_tex_cache := u_bank0 u_bank1 u_bank2 u_bank3 u_coalescer

# Every mode and corner is a session of its own with one corner loaded. Nothing is built
# here, so a missing netlist or SPEF leaves its report missing and the check fails on that.
check-flat-timing: scripts/flat_timing.tcl scripts/check_flat_timing.py
	@mkdir -p $(FLAT_BUILD)
	@for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
		session=$(FLAT_BUILD)/$${mode}_$${corner}; rm -f $$session.rpt; \
		LEVEL=$(FLAT_LEVEL) FLAT_STEP=$(FLAT_STEP) STEP=$(STEP) SRAM_VIEW=$(SRAM_VIEW) FLAT_MODE=$$mode CORNERS=$$corner FLAT_PARTITIONS="$(flat_partitions_$(FLAT_LEVEL))" \
			BUILD_DIR=$(BUILD) STAGE_DIR=$(FLAT_BUILD) $(FLAT_TIMING_TOOL) scripts/flat_timing.tcl > $$session.log 2>&1 \
			|| { echo "flat timing $$mode $$corner stopped:"; tail -n 5 $$session.log; }; \
	done; done
	python3 scripts/check_flat_timing.py --level $(FLAT_LEVEL) --reports $(FLAT_BUILD) \
		--modes $(FLAT_MODES) --corners $(FLAT_CORNERS) --instances $(flat_instances_$(FLAT_LEVEL))

# the hand-made reports must fail, with every line of expected_failures in the verdict
flat_bad_case = tests/cases/flat_timing_bad
check-flat-timing-bad: scripts/check_flat_timing.py
	@mkdir -p $(BUILD)/flat_timing
	@if python3 scripts/check_flat_timing.py --level tex_cache --reports $(flat_bad_case) --modes $(FLAT_MODES) \
		--corners $(FLAT_CORNERS) --instances u_bank0 u_coalescer > $(BUILD)/flat_timing/bad.log 2>&1; then \
		cat $(BUILD)/flat_timing/bad.log; echo "check-flat-timing-bad: the bad case passed"; exit 1; fi
	@while IFS= read -r line; do grep -qF -- "$$line" $(BUILD)/flat_timing/bad.log \
		|| { cat $(BUILD)/flat_timing/bad.log; echo "check-flat-timing-bad: the verdict lacks '$$line'"; exit 1; }; \
	done < $(flat_bad_case)/expected_failures
	@echo "check-flat-timing-bad: rejected as expected"
