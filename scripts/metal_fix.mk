# Metal-only fixes on a released top's final database, and the release
# checks of rebuilt layouts. Included from the root Makefile after
# flow/flow.mk.
#
# Release 1.2's fix on the 1.1 top is built by commit 2468cf0 (its stage
# script, flow/elnath_rcu/metal_fix.tcl, and its patches are there).
# Release 1.3 holds that change in rtl/ and has no fix. What the next fix
# needs stays here: the patches of eco/ applied to a copy of the sources
# (none at 1.3), the check of the rebuilt final DEFs against the SHA-256
# recorded at the 1.3 release (eco/release_1_3.sha256, written by make
# release-sha from the release run), the fixed top's sign-off configuration
# (signoff/elnath_rcu_metal_fix.toml, with its [frozen] table) and the
# checks of a fixed top (check-fix-*, scripts/checks.mk). The stage script
# comes with the fix.

METAL_FIX := $(BUILD)/metal_fix
METAL_FIX_START := $(FLOW_BUILD)/elnath_rcu/final.odb
METAL_FIX_CASES := tests/cases/metal_fix
METAL_FIX_SOURCES := $(METAL_FIX)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
METAL_FIX_SCRIPT := flow/elnath_rcu/metal_fix.tcl
# SHA-256 of the final DEFs at each outline's release
RELEASE_SHA_standard := eco/release_1_3.sha256
RELEASE_SHA_compact := eco/release_1_4.sha256
RELEASE_SHA := $(RELEASE_SHA_$(OUTLINE))
PARTITION_RELEASE_SHA := eco/release_1_1.sha256
RELEASE_CHECK := $(BUILD)/release_check

.PHONY: metal-fix metal-fix-sources metal-fix-release metal-fix-release-case metal-fix-moved metal-fix-repeat

metal-fix: $(METAL_FIX)/elnath_rcu.odb $(METAL_FIX)/elnath_rcu.def $(METAL_FIX)/elnath_rcu.v $(METAL_FIX)/elnath_rcu.gds

# The fix fits only the released layouts, and no layout is kept in the
# repository, so the rebuilt final DEFs of both levels must match the
# SHA-256 recorded at the release before the stage may start.
# $(call release_check,FOLDER)
release_check = (cd $(1) && sha256sum --check --strict $(abspath $(RELEASE_SHA)))

metal-fix-release: $(METAL_FIX)/release.pass
$(METAL_FIX)/release.pass: $(RELEASE_SHA) $(FLOW_BUILD)/elnath_rcu/final.def $(FLOW_BUILD)/rcu_channel/final.def
	@mkdir -p $(METAL_FIX); rm -f $@
	$(call release_check,$(FLOW_BUILD)) || { echo "the rebuilt layouts are not the released ones: no metal fix"; exit 1; }
	touch $@

# A bad case for the release check: the released DEFs with one line added
# to the top's must fail it.
metal-fix-release-case: $(FLOW_BUILD)/elnath_rcu/final.def $(FLOW_BUILD)/rcu_channel/final.def $(RELEASE_SHA)
	rm -rf $(METAL_FIX)/release_case; mkdir -p $(METAL_FIX)/release_case/elnath_rcu $(METAL_FIX)/release_case/rcu_channel
	cp $(FLOW_BUILD)/rcu_channel/final.def $(METAL_FIX)/release_case/rcu_channel/final.def
	sed '1a # altered' $(FLOW_BUILD)/elnath_rcu/final.def > $(METAL_FIX)/release_case/elnath_rcu/final.def
	if $(call release_check,$(METAL_FIX)/release_case); then echo "FAIL: an altered DEF passed the release check"; exit 1; fi
	echo "release check fails on an altered DEF, as it must"

$(METAL_FIX)/inputs.sha: FORCE $(METAL_FIX_START)
	@test -f $(METAL_FIX_SCRIPT) || { echo "no metal fix: $(METAL_FIX_SCRIPT) comes with a fix, and Release 1.3 has none"; exit 1; }
	@$(call content_stamp,$@,$(METAL_FIX_SCRIPT) flow/elnath_rcu/setup.tcl $(FLOW_LIB) \
	  $(METAL_FIX_START),$(PNR_VERSION) $(FLOW_THREADS))

$(METAL_FIX)/elnath_rcu.odb $(METAL_FIX)/elnath_rcu.def $(METAL_FIX)/elnath_rcu.v &: $(METAL_FIX)/inputs.sha $(METAL_FIX)/release.pass
	mkdir -p $(METAL_FIX)
	$(call flow_env,elnath_rcu) METAL_FIX_RESULTS=$(METAL_FIX) \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(METAL_FIX)/metal_fix.log $(METAL_FIX_SCRIPT)

# GDS as the flow makes the top's
$(METAL_FIX)/elnath_rcu.gds: $(METAL_FIX)/elnath_rcu.def flow/lib/gds.py \
		$(FLOW_BUILD)/rcu_channel/final.gds $(FLOW_BUILD)/rcu_channel/rcu_channel.lef
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd routed=$< -rd out=$@ \
	  -rd map=$(FLOW_PLATFORM)/sg13g2.map -rd lefs="$(FLOW_LEFS_elnath_rcu)" -rd cells="$(FLOW_CELLS_elnath_rcu)" \
	  -rd empty='$(FLOW_GDS_EMPTY)' > $(METAL_FIX)/gds.log 2>&1 || { cat $(METAL_FIX)/gds.log; exit 1; }
	cat $(METAL_FIX)/gds.log

# The stage again in a folder of its own must give the same DEF and netlist.
metal-fix-repeat: $(METAL_FIX)/elnath_rcu.def $(METAL_FIX)/elnath_rcu.v
	rm -rf $(METAL_FIX)/repeat; mkdir -p $(METAL_FIX)/repeat
	$(call flow_env,elnath_rcu) METAL_FIX_RESULTS=$(METAL_FIX)/repeat \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(METAL_FIX)/repeat/metal_fix.log $(METAL_FIX_SCRIPT)
	cmp $(METAL_FIX)/elnath_rcu.def $(METAL_FIX)/repeat/elnath_rcu.def
	cmp $(METAL_FIX)/elnath_rcu.v $(METAL_FIX)/repeat/elnath_rcu.v
	echo "two runs of the metal fix give the same DEF and netlist"

# The next fix's RTL and testbench: the sources with the patches of
# eco/ applied to a copy, and a design file that lists the copy. A patch
# that no longer applies without fuzz stops here.
metal-fix-sources: $(METAL_FIX_SOURCES)/designs/elnath_rcu.json
$(METAL_FIX_SOURCES)/designs/elnath_rcu.json: scripts/eco_sources.py $(ECO_PATCHES) $(DESIGNS)/elnath_rcu.json \
		$(call design_files,elnath_rcu) $(shell $(PYTHON) -c 'import json; d = json.load(open("$(DESIGNS)/elnath_rcu.json")); print(" ".join(d["bench"]["files"]))')
	$(PYTHON) scripts/eco_sources.py $(DESIGNS)/elnath_rcu.json $(METAL_FIX_SOURCES) $(ECO_PATCHES)

# A bad case for the [frozen] check: the fixed layout with one cell moved by a site
metal-fix-moved: $(METAL_FIX)/moved_cell/elnath_rcu.def
$(METAL_FIX)/moved_cell/elnath_rcu.def: $(METAL_FIX)/elnath_rcu.odb $(METAL_FIX_CASES)/moved_cell.tcl
	mkdir -p $(METAL_FIX)/moved_cell
	cp $(METAL_FIX)/elnath_rcu.v $(METAL_FIX)/moved_cell/elnath_rcu.v
	METAL_FIX_RESULTS=$(METAL_FIX) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(METAL_FIX)/moved_cell/moved_cell.log $(METAL_FIX_CASES)/moved_cell.tcl

# The SHA-256 of both levels' final DEFs, written from the release run's
# build into $(RELEASE_SHA), which the next fix's release check reads.
.PHONY: release-sha check-partition-release check-partition-release-case
release-sha: $(FLOW_BUILD)/elnath_rcu/final.def $(FLOW_BUILD)/rcu_channel/final.def
	(cd $(FLOW_BUILD) && sha256sum elnath_rcu/final.def rcu_channel/final.def) > $(RELEASE_SHA)
	cat $(RELEASE_SHA)

# An outline's build must give its release's final DEFs at both levels,
# whatever was changed in the scripts that the outlines share: Release 1.3
# for the standard outline.
.PHONY: check-outline-release check-outline-release-case
check-outline-release: $(FLOW_BUILD)/elnath_rcu/final.def $(FLOW_BUILD)/rcu_channel/final.def $(RELEASE_SHA)
	$(call release_check,$(FLOW_BUILD))
	@echo "PASS: both final DEFs of the $(OUTLINE) outline have the SHA-256 of $(RELEASE_SHA)"

# Bad case: the top's final DEF with one line added must fail it.
check-outline-release-case: $(FLOW_BUILD)/elnath_rcu/final.def $(FLOW_BUILD)/rcu_channel/final.def $(RELEASE_SHA)
	rm -rf $(RELEASE_CHECK)/outline_case; mkdir -p $(RELEASE_CHECK)/outline_case/elnath_rcu $(RELEASE_CHECK)/outline_case/rcu_channel
	cp $(FLOW_BUILD)/rcu_channel/final.def $(RELEASE_CHECK)/outline_case/rcu_channel/final.def
	sed '1a # altered' $(FLOW_BUILD)/elnath_rcu/final.def > $(RELEASE_CHECK)/outline_case/elnath_rcu/final.def
	if $(call release_check,$(RELEASE_CHECK)/outline_case); then \
	  echo "FAIL: an altered top DEF passed the outline's release check"; exit 1; fi
	@echo "PASS: the outline's release check fails on an altered DEF, as it must"

# Release 1.3 leaves the partition's RTL, constraints and flow as at 1.1, so
# the rebuilt partition must be the released one: its final DEF must have
# the SHA-256 recorded at the 1.1 release.
partition_release_line = grep -E ' [*]?rcu_channel/final.def$$' $(PARTITION_RELEASE_SHA) > $(1) \
	  || { echo "FAIL: $(PARTITION_RELEASE_SHA) has no line for rcu_channel/final.def"; exit 1; }
check-partition-release: $(FLOW_BUILD)/rcu_channel/final.def $(PARTITION_RELEASE_SHA)
	@mkdir -p $(RELEASE_CHECK)
	$(call partition_release_line,$(RELEASE_CHECK)/partition.sha256)
	cd $(FLOW_BUILD) && sha256sum --check --strict $(abspath $(RELEASE_CHECK)/partition.sha256)
	@echo "PASS: the rebuilt partition's final DEF has the SHA-256 of Release 1.1, $$(cut -c1-16 $(RELEASE_CHECK)/partition.sha256)"

# Bad case: the partition's final DEF with one line added must fail it.
check-partition-release-case: $(FLOW_BUILD)/rcu_channel/final.def $(PARTITION_RELEASE_SHA)
	rm -rf $(RELEASE_CHECK)/case; mkdir -p $(RELEASE_CHECK)/case/rcu_channel
	$(call partition_release_line,$(RELEASE_CHECK)/case/partition.sha256)
	sed '1a # altered' $(FLOW_BUILD)/rcu_channel/final.def > $(RELEASE_CHECK)/case/rcu_channel/final.def
	if (cd $(RELEASE_CHECK)/case && sha256sum --check --strict $(abspath $(RELEASE_CHECK)/case/partition.sha256)); then \
	  echo "FAIL: an altered partition DEF passed the release check"; exit 1; fi
	@echo "PASS: the partition's release check fails on an altered DEF, as it must"

# The top is laid out anew at 1.3, but a chip is laid out around the
# released pins: every signal pin of the top's final DEF must have the
# layer and rectangle that Release 1.1 gave it. The table is generated
# (release-pins-table) from the 1.1 top's final DEF, which commit 815d396
# builds and whose SHA-256 the generator checks against $(PARTITION_RELEASE_SHA).
# The compact top has its own table since its release (make OUTLINE=compact
# release-pins-table on the release run's build, whose final DEF must have
# the SHA-256 of eco/release_1_4.sha256). Before that it took the 1.1 table
# moved onto its die (scripts/release_pins.py check --table-die).
RELEASE_PINS := flow/elnath_rcu/release_pins.txt
RELEASE_PINS_DEF ?=
PINS_TABLE_standard := $(RELEASE_PINS)
PINS_TABLE_SHA_standard := $(PARTITION_RELEASE_SHA)
PINS_TABLE_RELEASE_standard := Release 1.1
PINS_TABLE_compact := flow/elnath_rcu/compact_pins.txt
PINS_TABLE_SHA_compact := $(RELEASE_SHA_compact)
PINS_TABLE_RELEASE_compact := Release 1.4
TOP_PINS_TABLE := $(PINS_TABLE_$(OUTLINE))
TOP_PINS_CASE_standard := tests/cases/pins/moved.sed
TOP_PINS_CASE_compact := tests/cases/pins/moved_compact.sed
TOP_PINS_CASE := $(TOP_PINS_CASE_$(OUTLINE))
.PHONY: release-pins-table check-top-pins check-top-pins-case
release-pins-table:
	@test -n "$(RELEASE_PINS_DEF)" || { echo "FAIL: give RELEASE_PINS_DEF=the released top's final DEF"; exit 1; }
	$(PYTHON) scripts/release_pins.py table --def $(RELEASE_PINS_DEF) --release-sha $(PINS_TABLE_SHA_$(OUTLINE)) \
	  --release "$(PINS_TABLE_RELEASE_$(OUTLINE))" --out $(PINS_TABLE_$(OUTLINE))

check-top-pins: $(FLOW_BUILD)/elnath_rcu/final.def $(TOP_PINS_TABLE) scripts/release_pins.py
	$(PYTHON) scripts/release_pins.py check --def $< --table $(TOP_PINS_TABLE)

# Supply pins: every port of the top's VDD and VSS taps against a table
# written from the outline's released final DEF (release-supply-table, with
# RELEASE_PINS_DEF, after the SHA-256 check against the outline's release).
SUPPLY_TABLE_standard := eco/release_1_3_supply.txt
SUPPLY_TABLE_compact := eco/release_1_4_supply.txt
SUPPLY_TABLE := $(SUPPLY_TABLE_$(OUTLINE))
SUPPLY_RELEASE_standard := Release 1.3
SUPPLY_RELEASE_compact := Release 1.4
.PHONY: release-supply-table check-top-supply check-top-supply-case
release-supply-table:
	@test -n "$(RELEASE_PINS_DEF)" || { echo "FAIL: give RELEASE_PINS_DEF=the released top's final DEF"; exit 1; }
	$(PYTHON) scripts/release_pins.py supply-table --def $(RELEASE_PINS_DEF) --release-sha $(RELEASE_SHA) \
	  --release "$(SUPPLY_RELEASE_$(OUTLINE))" --out $(SUPPLY_TABLE)

check-top-supply: $(FLOW_BUILD)/elnath_rcu/final.def $(SUPPLY_TABLE) scripts/release_pins.py
	$(PYTHON) scripts/release_pins.py supply-check --def $< --table $(SUPPLY_TABLE)

# Bad case: the table with its first VDD port on TopMetal1 and its last VSS
# port gone (tests/cases/pins/supply_moved.sed) must fail on exactly those.
check-top-supply-case: $(FLOW_BUILD)/elnath_rcu/final.def $(SUPPLY_TABLE) scripts/release_pins.py \
		tests/cases/pins/supply_moved.sed
	@mkdir -p $(RELEASE_CHECK)
	sed -f tests/cases/pins/supply_moved.sed $(SUPPLY_TABLE) > $(RELEASE_CHECK)/supply_moved.txt
	if $(PYTHON) scripts/release_pins.py supply-check --def $< --table $(RELEASE_CHECK)/supply_moved.txt \
	    > $(RELEASE_CHECK)/supply_moved.log 2>&1; then \
	  echo "FAIL: the supply pin check passed a table with a moved and a missing port"; exit 1; fi
	cat $(RELEASE_CHECK)/supply_moved.log
	grep -q '^FAIL: 1 of 19 released supply ports missing, 2 not released$$' $(RELEASE_CHECK)/supply_moved.log \
	  && [ $$(grep -c '^VDD: TopMetal1 .* in the table, not in the DEF$$' $(RELEASE_CHECK)/supply_moved.log) -eq 1 ] \
	  && [ $$(grep -c '^VSS: .* in the DEF, not in the table$$' $(RELEASE_CHECK)/supply_moved.log) -eq 1 ] \
	  || { echo "FAIL: the supply pin check did not name exactly the moved and the missing port"; exit 1; }
	@echo "PASS: the supply pin check fails on a table with a moved and a missing port, as it must"

# Bad case: the table with clk one track to the east and pt_valid on
# another layer (tests/cases/pins/moved.sed, moved_compact.sed) must fail it
# on those two.
check-top-pins-case: $(FLOW_BUILD)/elnath_rcu/final.def $(TOP_PINS_TABLE) scripts/release_pins.py $(TOP_PINS_CASE)
	@mkdir -p $(RELEASE_CHECK)
	sed -f $(TOP_PINS_CASE) $(TOP_PINS_TABLE) > $(RELEASE_CHECK)/pins_moved.txt
	if $(PYTHON) scripts/release_pins.py check --def $< --table $(RELEASE_CHECK)/pins_moved.txt \
	    > $(RELEASE_CHECK)/pins_moved.log 2>&1; then \
	  echo "FAIL: the top's pin check passed a table with moved pins"; exit 1; fi
	cat $(RELEASE_CHECK)/pins_moved.log
	grep -q '^clk: ' $(RELEASE_CHECK)/pins_moved.log && grep -q '^pt_valid: ' $(RELEASE_CHECK)/pins_moved.log \
	  && grep -q '^FAIL: 2 of 326 ' $(RELEASE_CHECK)/pins_moved.log \
	  || { echo "FAIL: the pin check did not name exactly clk and pt_valid"; exit 1; }
	@echo "PASS: the top's pin check fails on a table with moved pins, as it must"
