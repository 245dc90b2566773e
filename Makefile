# build results live under build/, a link to a cache folder on a work machine
BUILD ?= build
export BUILD

LEVELS := tex_bank tex_coalescer tex_cache

.PHONY: all bench model synth place signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
include model/model.mk
include scripts/checks.mk
include scripts/own_checks.mk
include scripts/flat_timing.mk
include eco/eco.mk
include scripts/b0.mk
include scripts/c0.mk
include scripts/c0_checks.mk
include scripts/power_phases.mk
include flow/handoff.mk

clean:
	rm -rf $(BUILD)/*

# content stamps: $(call stamp,FILE,INPUTS) rewrites FILE only when the inputs' content changes,
# so a stage is redone on a content change and never on a date alone
stamp = mkdir -p $(dir $(1)) && cat $(2) | sha256sum > $(1).new && (cmp -s $(1).new $(1) || mv $(1).new $(1)) && rm -f $(1).new

.PHONY: test
test:
	bash scripts/test.sh

# pictures of the finished levels for the documents, and a small one of the top for the README
block_views = $(BUILD)/tex_bank/final/tex_bank.lef $(BUILD)/tex_coalescer/final/tex_coalescer.lef
draw = QT_QPA_PLATFORM=offscreen IMAGE_ROUTES=1 IMAGE_PIXELS=$(3) DEF=$(BUILD)/$(1)/final/$(1).def IMAGE=$(2) \
	BLOCK_LEFS="$(if $(filter tex_cache,$(1)),$(block_views))" $(IMAGE_TOOL) flow/image.tcl > $(BUILD)/images/$(notdir $(2)).log 2>&1

.PHONY: images
images: layout
	mkdir -p doc/images $(BUILD)/images
	$(call draw,tex_bank,doc/images/tex_bank_routed.png,1600)
	$(call draw,tex_coalescer,doc/images/tex_coalescer_routed.png,1600)
	$(call draw,tex_cache,doc/images/tex_cache_routed.png,1600)
	$(call draw,tex_cache,doc/images/tex_cache_small.png,480)

# every level from the sources to GDS, then the whole sign-off of each level, one at a time,
# the project's own checks and flat timing on the final views of every stepping; every level
# runs, and the target fails at the end if any did
SIGNOFF_CORES ?= 8
# SIGNOFF_RECORD=1 writes the tops' figures to runs/signoff.csv, for a release run: every
# stepping's top was laid out again when its L2 arbiter began to drop fills for ids not
# outstanding at the port, while the partitions stand as released (A0 and A1 in 1.1, B0 in 1.3,
# C0 in 1.4) and sign-off compares their figures with the rows recorded then
SIGNOFF_RECORD ?=
SIGNOFF_A := tex_bank tex_coalescer tex_cache tex_bank_a1 tex_coalescer_a1 tex_cache_a1
SIGNOFF_B0 := tex_bank_b0 tex_coalescer_b0 tex_cache_b0
SIGNOFF_C0 := tex_bank_c0 tex_coalescer_c0 tex_cache_c0
SIGNOFF_RECORDED := tex_cache tex_cache_a1 tex_cache_b0 tex_cache_c0
signoff: layout a1 b0-layout c0-layout
	@failed=""; \
	for level in $(SIGNOFF_A) $(SIGNOFF_B0) $(SIGNOFF_C0); do \
		record=""; case " $(if $(SIGNOFF_RECORD),$(SIGNOFF_RECORDED)) " in *" $$level "*) record=--record;; esac; \
		signoff run signoff/$$level.toml -j $(SIGNOFF_CORES) $$record --out $(BUILD)/signoff/$$level || failed="$$failed $$level"; done; \
	$(MAKE) check-own OWN_STAGE=final || failed="$$failed own-checks"; \
	$(MAKE) check-own OWN_STAGE=final OWN_STEP=_a1 || failed="$$failed own-checks-a1"; \
	$(MAKE) b0-check-own OWN_STAGE=final || failed="$$failed own-checks-b0"; \
	$(MAKE) c0-check-own OWN_STAGE=final || failed="$$failed own-checks-c0"; \
	$(MAKE) check-flat-timing || failed="$$failed flat-timing"; \
	$(MAKE) check-flat-timing FLAT_STEP=_a1 || failed="$$failed flat-timing-a1"; \
	$(MAKE) b0-check-flat-timing || failed="$$failed flat-timing-b0"; \
	$(MAKE) c0-check-flat-timing || failed="$$failed flat-timing-c0"; \
	$(MAKE) check-release-hashes || failed="$$failed release-hashes"; \
	if [ -n "$$failed" ]; then echo "signoff: not passed:$$failed"; exit 1; fi; echo "signoff: every level and check passed"
