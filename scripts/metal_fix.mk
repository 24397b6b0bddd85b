# Release 1.2: a metal-only fix on the Release 1.1 top's final database.
# Included from the root Makefile after flow/flow.mk.

METAL_FIX := $(BUILD)/metal_fix
METAL_FIX_START := $(FLOW_BUILD)/elnath_rcu/final.odb
METAL_FIX_CASES := tests/cases/metal_fix
METAL_FIX_SOURCES := $(METAL_FIX)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
RELEASE_SHA := eco/release_1_1.sha256

.PHONY: metal-fix metal-fix-sources metal-fix-release metal-fix-release-case metal-fix-moved metal-fix-repeat

metal-fix: $(METAL_FIX)/elnath_rcu.odb $(METAL_FIX)/elnath_rcu.def $(METAL_FIX)/elnath_rcu.v $(METAL_FIX)/elnath_rcu.gds

# The fix fits only the released layouts, and no layout is kept in the
# repository, so the rebuilt final DEFs of both levels must match the
# SHA-256 recorded at the 1.1 release before the stage may start.
# $(call release_check,FOLDER)
release_check = (cd $(1) && sha256sum --check --strict $(abspath $(RELEASE_SHA)))

metal-fix-release: $(METAL_FIX)/release.pass
$(METAL_FIX)/release.pass: $(RELEASE_SHA) $(FLOW_BUILD)/elnath_rcu/final.def $(FLOW_BUILD)/rcu_channel/final.def
	@mkdir -p $(METAL_FIX); rm -f $@
	$(call release_check,$(FLOW_BUILD)) || { echo "the rebuilt 1.1 layouts are not the released ones: no metal fix"; exit 1; }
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
	@$(call content_stamp,$@,flow/elnath_rcu/metal_fix.tcl flow/elnath_rcu/setup.tcl $(FLOW_LIB) \
	  $(METAL_FIX_START),$(PNR_VERSION) $(FLOW_THREADS))

$(METAL_FIX)/elnath_rcu.odb $(METAL_FIX)/elnath_rcu.def $(METAL_FIX)/elnath_rcu.v &: $(METAL_FIX)/inputs.sha $(METAL_FIX)/release.pass
	mkdir -p $(METAL_FIX)
	$(call flow_env,elnath_rcu) METAL_FIX_RESULTS=$(METAL_FIX) \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(METAL_FIX)/metal_fix.log flow/elnath_rcu/metal_fix.tcl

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
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(METAL_FIX)/repeat/metal_fix.log flow/elnath_rcu/metal_fix.tcl
	cmp $(METAL_FIX)/elnath_rcu.def $(METAL_FIX)/repeat/elnath_rcu.def
	cmp $(METAL_FIX)/elnath_rcu.v $(METAL_FIX)/repeat/elnath_rcu.v
	echo "two runs of the metal fix give the same DEF and netlist"

# Release 1.2's RTL and testbench: the frozen sources with the patches of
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
