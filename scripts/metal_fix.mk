# Metal-only fix trial on the top's final database: the ID register's metal
# revision raised on the routing layers alone. Included from the root
# Makefile after flow/flow.mk. Neither make signoff nor CI runs it.

METAL_FIX := $(BUILD)/metal_fix
METAL_REVISION ?= 1
METAL_FIX_START := $(FLOW_BUILD)/elnath_rcu/final.odb
METAL_FIX_CASES := tests/cases/metal_fix

.PHONY: metal-fix metal-fix-rtl metal-fix-moved

metal-fix: $(METAL_FIX)/elnath_rcu.odb $(METAL_FIX)/elnath_rcu.def $(METAL_FIX)/elnath_rcu.v $(METAL_FIX)/elnath_rcu.gds

$(METAL_FIX)/inputs.sha: FORCE $(METAL_FIX_START)
	@$(call content_stamp,$@,flow/elnath_rcu/metal_fix.tcl flow/elnath_rcu/setup.tcl $(FLOW_LIB) \
	  $(METAL_FIX_START),$(PNR_VERSION) $(FLOW_THREADS) $(METAL_REVISION))

$(METAL_FIX)/elnath_rcu.odb $(METAL_FIX)/elnath_rcu.def $(METAL_FIX)/elnath_rcu.v &: $(METAL_FIX)/inputs.sha
	mkdir -p $(METAL_FIX)
	$(call flow_env,elnath_rcu) METAL_FIX_RESULTS=$(METAL_FIX) METAL_REVISION=$(METAL_REVISION) \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $(METAL_FIX)/metal_fix.log flow/elnath_rcu/metal_fix.tcl

# GDS as the flow makes the top's
$(METAL_FIX)/elnath_rcu.gds: $(METAL_FIX)/elnath_rcu.def flow/lib/gds.py \
		$(FLOW_BUILD)/rcu_channel/final.gds $(FLOW_BUILD)/rcu_channel/rcu_channel.lef
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd routed=$< -rd out=$@ \
	  -rd map=$(FLOW_PLATFORM)/sg13g2.map -rd lefs="$(FLOW_LEFS_elnath_rcu)" -rd cells="$(FLOW_CELLS_elnath_rcu)" \
	  -rd empty='$(FLOW_GDS_EMPTY)' > $(METAL_FIX)/gds.log 2>&1 || { cat $(METAL_FIX)/gds.log; exit 1; }
	cat $(METAL_FIX)/gds.log

# The RTL at the fixed revision, for sign-off's rtl check of the fixed
# layout. The RTL in rtl/ is frozen, so the changed module is a copy in the
# build folder, and the design file lists that copy.
metal-fix-rtl: $(METAL_FIX)/rtl/elnath_rcu.json
$(METAL_FIX)/rtl/elnath_rcu.json: $(METAL_FIX_CASES)/revision_rtl.py rtl/rcu_metal_rev.sv $(DESIGNS)/elnath_rcu.json FORCE
	$(PYTHON) $(METAL_FIX_CASES)/revision_rtl.py $(METAL_REVISION) $(DESIGNS)/elnath_rcu.json $(METAL_FIX)/rtl

# A bad case for the [frozen] check: the fixed layout with one cell moved by a site
metal-fix-moved: $(METAL_FIX)/moved_cell/elnath_rcu.def
$(METAL_FIX)/moved_cell/elnath_rcu.def: $(METAL_FIX)/elnath_rcu.odb $(METAL_FIX_CASES)/moved_cell.tcl
	mkdir -p $(METAL_FIX)/moved_cell
	cp $(METAL_FIX)/elnath_rcu.v $(METAL_FIX)/moved_cell/elnath_rcu.v
	METAL_FIX_RESULTS=$(METAL_FIX) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(METAL_FIX)/moved_cell/moved_cell.log $(METAL_FIX_CASES)/moved_cell.tcl
