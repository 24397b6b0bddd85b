# Layer density of each level's final GDS against the kit's density rules,
# which the block's DRC leaves out. Included by the root Makefile.

BUILD ?= build
DENSITY_BUILD ?= $(BUILD)/density
DENSITY_THREADS ?= 4
DENSITY_PYTHON ?= $(or $(PYTHON_EXE),python3)
DENSITY_LEVELS := rcu_channel elnath_rcu
DENSITY_LAYOUT := final.gds

# rule values as the kit's density deck reads them, the second overriding the first
DENSITY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_RULES := $(DENSITY_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json \
	$(DENSITY_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

# layout to measure, build/LEVEL/final.gds unless DENSITY_GDS is given
density_gds = $(or $(DENSITY_GDS),$(BUILD)/$(1)/$(DENSITY_LAYOUT))

# The partition routes up to Metal5 and has its grid on TopMetal1, so it
# draws no TopMetal2. The report then fails if TopMetal2 shapes appear there.
DENSITY_ABSENT_rcu_channel := TopMetal2
DENSITY_ABSENT_elnath_rcu :=

# $(call density_run,GDS,TOPCELL,REPORT,ABSENT)
density_run = $(DENSITY_PYTHON) scripts/density.py $(1) --level $(2) --rules $(DENSITY_RULES) \
	--absent $(4) --threads $(DENSITY_THREADS) --report $(3)

.PHONY: check-density check-density-cases $(addprefix check-density-,$(DENSITY_LEVELS))
check-density: $(addprefix check-density-,$(DENSITY_LEVELS))

# A report, not a verdict on the block: it fails only when the layout or the
# rule values cannot be read or a measured layer holds no shapes.
$(addprefix check-density-,$(DENSITY_LEVELS)): check-density-%:
	mkdir -p $(DENSITY_BUILD)
	$(call density_run,$(call density_gds,$*),$*,$(DENSITY_BUILD)/$*.rpt,$(DENSITY_ABSENT_$*))

# Known densities of a small layout, then an empty layout, a missing one and
# one without TopMetal2, each of which must fail with its own message
DENSITY_CASES := $(DENSITY_BUILD)/cases
DENSITY_EXPECTED := '^windows: 800 x 800 um, step 400 um, 4 windows$$' \
	'^Activ +AFil\.g +>= 35\.0% +60\.00% +met' \
	'^Metal1 +M1\.j +>= 35\.0% +50\.00% +met' \
	'^Metal1 +M1Fil\.h +>= 25\.0% +37\.50% +200\.00, 0\.00 +met' \
	'^Metal1 +M1Fil\.k +<= 75\.0% +62\.50% +0\.00, 100\.00 +met' \
	'^Metal2 +M2\.k +<= 60\.0% +72\.22% +above' \
	'^Metal2 +M2Fil\.k +<= 75\.0% +81\.25% +200\.00, 100\.00 +above' \
	'^Metal3 +M3\.j +>= 35\.0% +44\.44% +met' \
	'^Metal3 +M3Fil\.h +>= 25\.0% +37\.50% +0\.00, 100\.00 +met' \
	'^Metal4 +M4Fil\.h +>= 25\.0% +0\.00% +200\.00, 0\.00 +below +\+25\.00 points, 160,000 um2 in the lowest window, 4 of 4 windows below$$' \
	'^TopMetal2 +TM2\.c +>= 25\.0% +10\.00% +below +\+15\.00 points, 135,000 um2$$' \
	'^DENSITY: 19 rules met, 6 below the minimum, 4 above the maximum$$'

check-density-cases: tests/cases/density_case.py scripts/density.py
	rm -rf $(DENSITY_CASES) && mkdir -p $(DENSITY_CASES)
	$(DENSITY_PYTHON) tests/cases/density_case.py $(DENSITY_CASES)
	$(call density_run,$(DENSITY_CASES)/density_case.gds,density_case,$(DENSITY_CASES)/density_case.rpt,) \
	  > /dev/null || { echo "FAIL: the known case did not run"; exit 1; }
	for line in $(DENSITY_EXPECTED); do \
	  grep -qE -- "$$line" $(DENSITY_CASES)/density_case.rpt || { echo "FAIL: no line $$line in $(DENSITY_CASES)/density_case.rpt"; exit 1; }; \
	done
	for case in "density_empty:is empty$$" "density_missing:^FAIL: no layout " "density_no_top_metal2:^FAIL: no shapes on TopMetal2$$"; do \
	  name=$${case%%:*}; \
	  $(call density_run,$(DENSITY_CASES)/$$name.gds,$$name,$(DENSITY_CASES)/$$name.rpt,) > /dev/null; status=$$?; \
	  if [ $$status != 2 ] || ! tail -1 $(DENSITY_CASES)/$$name.rpt | grep -qE -- "$${case#*:}"; then \
	    echo "FAIL: $$name exited $$status, expected 2 with '$${case#*:}'"; exit 1; fi; \
	done
	@echo "PASS: known densities measured, and the empty, missing and TopMetal2-less layouts fail"
