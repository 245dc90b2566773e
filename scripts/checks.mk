BUILD ?= build

.PHONY: check-spares check-spares-bad check-spares-tex_bank check-spares-tex_coalescer check-spares-tex_cache

# spare groups of each placed level; the bank also keeps a group beside its pop logic
spare_options_tex_bank := --pop-net u_tag_loop.stall_fill_full

define spare_check
check-spares-$(1): $(BUILD)/$(1)/place/$(1).odb scripts/check_spares.py
	python3 scripts/check_spares.py --def $(BUILD)/$(1)/place/$(1).def $(spare_options_$(1))
endef
$(foreach level,tex_bank tex_coalescer tex_cache,$(eval $(call spare_check,$(level))))

check-spares: check-spares-tex_bank

# Each bad case must fail on exactly the rules listed beside it, and the case without chains
# must say so rather than fail for another reason.
define expect_spare_failures
@mkdir -p $(BUILD)/checks
@if python3 scripts/check_spares.py --def tests/cases/$(1)/tex_bank.def $(2) > $(BUILD)/checks/$(1).log 2>&1; then \
	cat $(BUILD)/checks/$(1).log; echo "check-spares-bad: $(1) passed"; exit 1; fi
@grep -o '^FAIL [a-z_]*:' $(BUILD)/checks/$(1).log | sed 's/^FAIL //; s/:$$//' | sort -u > $(BUILD)/checks/$(1).failed
@sort -u tests/cases/$(1)/expected_failures | diff - $(BUILD)/checks/$(1).failed \
	|| { cat $(BUILD)/checks/$(1).log; echo "check-spares-bad: $(1) failed on other rules than expected"; exit 1; }
endef

check-spares-bad: scripts/check_spares.py
	$(call expect_spare_failures,spares_bad,--flops tests/cases/spares_bad/flops.txt --pop-net u_tag_loop.stall_fill_full)
	$(call expect_spare_failures,spares_unstitched,)
	@grep -q '^FAIL spare_chain: the scan chains are not stitched yet' $(BUILD)/checks/spares_unstitched.log \
		|| { cat $(BUILD)/checks/spares_unstitched.log; echo "check-spares-bad: no report of unstitched chains"; exit 1; }
	@echo "check-spares-bad: both bad cases rejected as expected"
