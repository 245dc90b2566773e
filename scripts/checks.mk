BUILD ?= build

.PHONY: check-spares check-spares-bad check-spares-tex_bank check-spares-tex_coalescer check-spares-tex_cache

# spare groups of each placed level; the bank also keeps a group beside its pop logic
spare_clocks := core_clk ring_clk
spare_clock_options := $(addprefix --clock ,$(spare_clocks))
spare_options_tex_bank := --pop-sources u_fill_table.state_q

# the top is placed with the partitions' abstracts
spare_blocks_tex_cache = $(foreach partition,tex_bank tex_coalescer,$(BUILD)/$(partition)/abstract/$(partition).lef)

define spare_check
check-spares-$(1): $(BUILD)/$(1)/place/$(1).odb scripts/check_spares.py
	python3 scripts/check_spares.py --def $(BUILD)/$(1)/place/$(1).def \
		$(strip $(addprefix --block-lef ,$(spare_blocks_$(1))) $(spare_clock_options) $(spare_options_$(1)))
endef
$(foreach level,tex_bank tex_coalescer tex_cache,$(eval $(call spare_check,$(level))))

check-spares: check-spares-tex_bank

# Each bad case must fail on exactly the rules in its expected_failures and print every line
# of its expected_lines.
define expect_spare_failures
@mkdir -p $(dir $(BUILD)/checks/$(1))
@if python3 scripts/check_spares.py $(2) > $(BUILD)/checks/$(1).log 2>&1; then \
	cat $(BUILD)/checks/$(1).log; echo "check-spares-bad: $(1) passed"; exit 1; fi
@grep -o '^FAIL [a-z_]*:' $(BUILD)/checks/$(1).log | sed 's/^FAIL //; s/:$$//' | sort -u > $(BUILD)/checks/$(1).failed
@sort -u tests/cases/$(1)/expected_failures | diff - $(BUILD)/checks/$(1).failed \
	|| { cat $(BUILD)/checks/$(1).log; echo "check-spares-bad: $(1) failed on other rules than expected"; exit 1; }
@if [ -f tests/cases/$(1)/expected_lines ]; then while IFS= read -r line; do grep -qF -- "$$line" $(BUILD)/checks/$(1).log \
	|| { cat $(BUILD)/checks/$(1).log; echo "check-spares-bad: $(1) lacks '$$line'"; exit 1; }; done < tests/cases/$(1)/expected_lines; fi
endef

spare_top_case = tests/cases/spares_top

# The pop case has no net of the old stall name and holds a 256x256 SRAM. Its unanchored run
# names entry states that the layout lacks, which must fail the pop item rather than skip it.
check-spares-bad: scripts/check_spares.py
	$(call expect_spare_failures,spares_bad,--def tests/cases/spares_bad/tex_bank.def --flops tests/cases/spares_bad/flops.txt \
		$(spare_clock_options) $(spare_options_tex_bank))
	$(call expect_spare_failures,spares_pop,--def tests/cases/spares_pop/tex_bank.def $(spare_clock_options) $(spare_options_tex_bank))
	$(call expect_spare_failures,spares_pop/unanchored,--def tests/cases/spares_pop/tex_bank.def $(spare_clock_options) \
		--pop-sources u_fill_table.entry_state_q)
	$(call expect_spare_failures,spares_unstitched,--def tests/cases/spares_unstitched/tex_bank.def $(spare_clock_options))
	$(call expect_spare_failures,spares_top,--def $(spare_top_case)/tex_cache.def --block-lef $(spare_top_case)/tex_coalescer.lef \
		$(spare_clock_options))
	$(call expect_spare_failures,spares_top/no_views,--def $(spare_top_case)/tex_cache.def $(spare_clock_options))
	$(call expect_spare_failures,spares_used,--def tests/cases/spares_used/tex_coalescer.def --left)
	@echo "check-spares-bad: every bad case rejected as expected"

# A0 and A1 partition files of a rebuild against release 1.1's content hashes, B0's against
# release 1.3's; every top was laid out again for the L2 arbiter's fill check, so the tops are
# left out of these lists
RELEASE_HASHES ?= runs/release_1_1.sha256
RELEASE_HASHES_B0 ?= runs/release_1_3_b0.sha256
RELEASE_PARTITIONS := tex_bank tex_coalescer
.PHONY: check-release-hashes check-release-hashes-bad
check-release-hashes: scripts/release_hashes.py $(RELEASE_HASHES) $(RELEASE_HASHES_B0)
	@status=0; \
	python3 scripts/release_hashes.py check --build $(BUILD) --against $(RELEASE_HASHES) --levels $(RELEASE_PARTITIONS) || status=1; \
	python3 scripts/release_hashes.py check --build $(BUILD) --against $(RELEASE_HASHES_B0) --steppings b0 \
		--levels $(RELEASE_PARTITIONS) || status=1; \
	exit $$status

# the synthesized A0, A1 and B0 partition netlists alone, which a change to a shared script or
# to synthesis would move at once
.PHONY: check-release-netlists
check-release-netlists: scripts/release_hashes.py $(RELEASE_HASHES) $(RELEASE_HASHES_B0) synth synth-a1-tex_bank \
		synth-a1-tex_coalescer b0-synth
	@status=0; \
	python3 scripts/release_hashes.py check --build $(BUILD) --against $(RELEASE_HASHES) --kinds synth \
		--levels $(RELEASE_PARTITIONS) || status=1; \
	python3 scripts/release_hashes.py check --build $(BUILD) --against $(RELEASE_HASHES_B0) --steppings b0 --kinds synth \
		--levels $(RELEASE_PARTITIONS) || status=1; \
	exit $$status

# The check must pass equal files and a GDS whose time stamps alone differ, and reject a
# changed DEF, a changed box in a GDS, a truncated GDS, a missing file and an unparsed line,
# on small stand-in build folders.
hash_case = $(BUILD)/checks/release_hashes
hash_make = python3 tests/cases/release_hashes/make_case.py
hash_check = python3 scripts/release_hashes.py check --against $(hash_case)/list.sha256 --build
hash_check_b0 = python3 scripts/release_hashes.py check --against $(hash_case)/list_b0.sha256 --steppings b0 --build
define hash_reject
@if $(or $(4),$(hash_check)) $(1) > $(hash_case)/$(2).log; then cat $(hash_case)/$(2).log; echo "check-release-hashes-bad: $(2) passed"; exit 1; fi
@grep -q '^FAIL $(3)' $(hash_case)/$(2).log || { cat $(hash_case)/$(2).log; echo "check-release-hashes-bad: $(2) lacks FAIL $(3)"; exit 1; }
endef
check-release-hashes-bad: scripts/release_hashes.py tests/cases/release_hashes/make_case.py
	@rm -rf $(hash_case) && mkdir -p $(hash_case)
	@$(hash_make) --out $(hash_case)/release
	@python3 scripts/release_hashes.py write --build $(hash_case)/release > $(hash_case)/list.sha256
	@python3 scripts/release_hashes.py write --build $(hash_case)/release --steppings b0 > $(hash_case)/list_b0.sha256
	@$(hash_check_b0) $(hash_case)/release > $(hash_case)/same_b0.log || { cat $(hash_case)/same_b0.log; echo "check-release-hashes-bad: equal B0 files failed"; exit 1; }
	@$(hash_check) $(hash_case)/release > $(hash_case)/same.log || { cat $(hash_case)/same.log; echo "check-release-hashes-bad: equal files failed"; exit 1; }
	@$(hash_make) --out $(hash_case)/later --hour 15
	@cmp -s $(hash_case)/release/tex_bank/final/tex_bank.gds $(hash_case)/later/tex_bank/final/tex_bank.gds \
		&& { echo "check-release-hashes-bad: the later GDS has the same bytes"; exit 1; } || true
	@$(hash_check) $(hash_case)/later > $(hash_case)/later.log || { cat $(hash_case)/later.log; echo "check-release-hashes-bad: other time stamps failed"; exit 1; }
	@$(hash_make) --out $(hash_case)/wider --width 101
	$(call hash_reject,$(hash_case)/wider,wider,a0 tex_bank gds)
	@$(hash_make) --out $(hash_case)/changed && echo changed >> $(hash_case)/changed/tex_bank/final/tex_bank.def
	$(call hash_reject,$(hash_case)/changed,changed,a0 tex_bank def)
	@$(hash_make) --out $(hash_case)/truncated && truncate -s -3 $(hash_case)/truncated/tex_coalescer/final/tex_coalescer.gds
	$(call hash_reject,$(hash_case)/truncated,truncated,a0 tex_coalescer gds)
	@$(hash_make) --out $(hash_case)/missing && rm $(hash_case)/missing/tex_cache_a1/final/tex_cache.gds
	$(call hash_reject,$(hash_case)/missing,missing,a1 tex_cache gds)
	@$(hash_make) --out $(hash_case)/netlist && echo changed >> $(hash_case)/netlist/tex_bank_a1/synth/tex_bank.v
	$(call hash_reject,$(hash_case)/netlist --kinds synth,netlist,a1 tex_bank synth)
	@$(hash_make) --out $(hash_case)/b0_def && echo changed >> $(hash_case)/b0_def/b0/tex_cache/final/tex_cache.def
	$(call hash_reject,$(hash_case)/b0_def,b0_def,b0 tex_cache def,$(hash_check_b0))
	@$(hash_make) --out $(hash_case)/b0_netlist && echo changed >> $(hash_case)/b0_netlist/b0/tex_bank/synth/tex_bank.v
	$(call hash_reject,$(hash_case)/b0_netlist --kinds synth,b0_netlist,b0 tex_bank synth,$(hash_check_b0))
	@$(hash_check) $(hash_case)/b0_def > $(hash_case)/b0_def_a.log || { cat $(hash_case)/b0_def_a.log; echo "check-release-hashes-bad: a changed B0 file failed the A0 and A1 list"; exit 1; }
	@(cat $(hash_case)/list.sha256; echo "not a hash line") > $(hash_case)/unparsed.sha256
	@if python3 scripts/release_hashes.py check --build $(hash_case)/release --against $(hash_case)/unparsed.sha256 > $(hash_case)/unparsed.log; then \
		cat $(hash_case)/unparsed.log; echo "check-release-hashes-bad: an unparsed line passed"; exit 1; fi
	@echo "check-release-hashes-bad: equal files and other time stamps passed; a changed DEF, a changed GDS box, a truncated GDS, a missing file, a changed netlist among the netlists alone and an unparsed line failed; a changed B0 DEF and a changed B0 netlist among the netlists alone failed against the B0 list"
