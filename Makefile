# build results live under build/, a link to a cache folder on a work machine
BUILD ?= build
export BUILD

LEVELS := tex_bank tex_coalescer tex_cache

.PHONY: all bench model synth place signoff clean

all: place

include tools/tools.mk
include flow/flow.mk
include tb/bench.mk
-include model/model.mk
include scripts/checks.mk

clean:
	rm -rf $(BUILD)/*

# content stamps: $(call stamp,FILE,INPUTS) rewrites FILE only when the inputs' content changes,
# so a stage is redone on a content change and never on a date alone
stamp = mkdir -p $(dir $(1)) && cat $(2) | sha256sum > $(1).new && (cmp -s $(1).new $(1) || mv $(1).new $(1)) && rm -f $(1).new

.PHONY: test
test:
	bash scripts/test.sh
