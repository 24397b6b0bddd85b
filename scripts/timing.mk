# Flat timing and the clock tree through the hierarchy: the top with its four
# partitions, read from each level's routed netlist and parasitics

FLAT := $(BUILD)/flat
FLAT_TOP := elnath_rcu
FLAT_PARTITION := rcu_channel
FLAT_INSTANCES := u_chan0 u_chan1 u_chan2 u_chan3
FLAT_LEVELS := $(FLAT_PARTITION) $(FLAT_TOP)
FLAT_SDC := constraints/$(FLAT_TOP).sdc
FLAT_MODES := func shift
FLAT_CORNERS := slow typ fast
FLAT_PATHS := 10
STA ?= sta

# limits from the requirements and the SRAMs' designed clock lead
CLOCK_INSERTION_MAX_NS := 5.1
CLOCK_SKEW_MAX_NS := 0.7
SRAM_CLOCK_LEAD_NS := 0.32

# Liberty and RC of each corner. The SRAMs' fast view is at -55 C.
FLAT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLAT_SRAMS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
FLAT_PVT_slow := slow_1p08V_125C
FLAT_PVT_typ := typ_1p20V_25C
FLAT_PVT_fast := fast_1p32V_m40C
FLAT_SRAM_PVT_slow := slow_1p08V_125C
FLAT_SRAM_PVT_typ := typ_1p20V_25C
FLAT_SRAM_PVT_fast := fast_1p32V_m55C
FLAT_RC_slow := max
FLAT_RC_typ := nom
FLAT_RC_fast := min
flat_libs = $(FLAT_PLATFORM)/lib/sg13g2_stdcell_$(FLAT_PVT_$(1)).lib \
	$(FLAT_SRAMS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$(FLAT_SRAM_PVT_$(1)).lib \
	$(FLAT_SRAMS)/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_$(FLAT_SRAM_PVT_$(1)).lib

# Sign-off's own netlists and parasitics by default, from each level's run
# folder (FLAT_SIGNOFF_LEVEL). FLAT_SOURCE=flow takes the routed netlists of
# the flow and extracts their DEF here.
FLAT_SOURCE ?= signoff
FLAT_SIGNOFF_$(FLAT_PARTITION) ?= $(BUILD)/signoff/$(FLAT_PARTITION)
FLAT_SIGNOFF_$(FLAT_TOP) ?= $(BUILD)/signoff/$(FLAT_TOP)
ifeq ($(FLAT_SOURCE),signoff)
flat_netlist = $(FLAT_SIGNOFF_$(1))/layout/final.v
flat_spef = $(FLAT_SIGNOFF_$(1))/parasitics/$(FLAT_PVT_$(2)).spef
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_LAYOUT_$(level) := $(call flat_netlist,$(level)) \
	$(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(level),$(corner)))))
else ifeq ($(FLAT_SOURCE),flow)
flat_netlist = $(BUILD)/$(1)/final.v
flat_spef = $(FLAT)/$(1)/extracted.$(FLAT_RC_$(2)).spef
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_LAYOUT_$(level) := $(call flat_netlist,$(level)) $(BUILD)/$(level)/final.def))
$(foreach level,$(FLAT_LEVELS),$(eval FLAT_EXTRACTED_$(level) := $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(level),$(corner)))))
else
$(error FLAT_SOURCE is signoff or flow)
endif

# extraction of the flow's routed DEF, nominal with the spread of the kit's rules
FLAT_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
FLAT_LEFS_$(FLAT_PARTITION) := $(FLAT_PLATFORM)/lef/sg13g2_tech.lef $(FLAT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(FLAT_SRAMS)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
FLAT_LEFS_$(FLAT_TOP) := $(FLAT_PLATFORM)/lef/sg13g2_tech.lef $(FLAT_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(FLAT_SRAMS)/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(BUILD)/$(FLAT_PARTITION)/$(FLAT_PARTITION).lef

# The inputs are found by their content, never built from here: a missing
# layout fails the check, and the flow is left to its own targets.
define flat_level_rules
$(FLAT)/$(1)/layout.sha: FORCE
	@for file in $(FLAT_LAYOUT_$(1)); do test -s $$$$file || { echo "$$$$file is missing or empty"; exit 1; }; done
	@$$(call content_stamp,$$@,$(FLAT_LAYOUT_$(1)),$(FLAT_SOURCE))

$(FLAT)/$(1)/extracted.max.spef $(FLAT)/$(1)/extracted.nom.spef $(FLAT)/$(1)/extracted.min.spef &: \
		$(FLAT)/$(1)/layout.sha scripts/flat_extract.tcl
	FLAT_DEF=$(BUILD)/$(1)/final.def FLAT_LEFS="$(FLAT_LEFS_$(1))" FLAT_RULES=$(FLAT_RULES) \
	  FLAT_SPEF=$(FLAT)/$(1)/extracted $(PNR) -exit -no_splash -threads 1 \
	  -log $(FLAT)/$(1)/extract.log scripts/flat_extract.tcl > /dev/null
	for rc in max nom min; do mv $(FLAT)/$(1)/extracted.$$$$rc $(FLAT)/$(1)/extracted.$$$$rc.spef; done

# Copies for the timer, with nets that share an instance's name renamed
$(FLAT)/$(1)/netlist.v $(foreach corner,$(FLAT_CORNERS),$(FLAT)/$(1)/$(corner).spef) &: \
		$(FLAT)/$(1)/layout.sha $(FLAT_EXTRACTED_$(1)) scripts/flat_names.py
	$(PYTHON) scripts/flat_names.py $(call flat_netlist,$(1)) $(FLAT)/$(1)/netlist.v \
	  $(foreach corner,$(FLAT_CORNERS),$(call flat_spef,$(1),$(corner)) $(FLAT)/$(1)/$(corner).spef)
endef
$(foreach level,$(FLAT_LEVELS),$(eval $(call flat_level_rules,$(level))))

# One timer session for each corner and mode. Each takes one thread.
define flat_session_rules
$(FLAT)/$(1)_$(2)/timing.txt $(FLAT)/$(1)_$(2)/clock_slew.txt &: \
		$(foreach level,$(FLAT_LEVELS),$(FLAT)/$(level)/netlist.v $(FLAT)/$(level)/$(1).spef) \
		$(FLAT_SDC) scripts/flat_timing.tcl
	rm -rf $(FLAT)/$(1)_$(2)
	mkdir -p $(FLAT)/$(1)_$(2)
	FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_OUT=$(FLAT)/$(1)_$(2) FLAT_TOP=$(FLAT_TOP) \
	  FLAT_INSTANCES="$(FLAT_INSTANCES)" FLAT_LIBS="$(call flat_libs,$(1))" \
	  FLAT_NETLISTS="$(FLAT)/$(FLAT_PARTITION)/netlist.v $(FLAT)/$(FLAT_TOP)/netlist.v" \
	  FLAT_TOP_SPEF=$(FLAT)/$(FLAT_TOP)/$(1).spef FLAT_PARTITION_SPEF=$(FLAT)/$(FLAT_PARTITION)/$(1).spef \
	  FLAT_SDC=$(FLAT_SDC) FLAT_PATHS=$(FLAT_PATHS) FLAT_CLOCK=clk FLAT_MEMORIES='RM_IHPSG13_*' \
	  $(STA) -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(FLAT)/$(1)_$(2)/session.log 2>&1 \
	  || { tail -20 $(FLAT)/$(1)_$(2)/session.log; exit 1; }
	grep -q '^flat timing $(1) $(2):' $(FLAT)/$(1)_$(2)/session.log || { tail -20 $(FLAT)/$(1)_$(2)/session.log; exit 1; }
endef
$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(eval $(call flat_session_rules,$(corner),$(mode)))))

FLAT_TIMING_SESSIONS := slow_func slow_shift fast_func fast_shift

.PHONY: check-flat-timing check-clock-tree
check-flat-timing: $(foreach session,$(FLAT_TIMING_SESSIONS),$(FLAT)/$(session)/timing.txt) scripts/flat_check.py
	$(PYTHON) scripts/flat_check.py timing --folder $(FLAT) --report $(FLAT)/flat_timing.rpt \
	  --sessions $(FLAT_TIMING_SESSIONS) --paths $(FLAT_PATHS)

check-clock-tree: $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT)/$(corner)_$(mode)/clock_slew.txt)) \
		scripts/flat_check.py
	$(PYTHON) scripts/flat_check.py clock --folder $(FLAT) --report $(FLAT)/clock_tree.rpt \
	  --corners $(FLAT_CORNERS) --instances $(FLAT_INSTANCES) --clock clk \
	  --slew-sessions $(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(corner)_$(mode))) \
	  --insertion $(CLOCK_INSERTION_MAX_NS) --skew $(CLOCK_SKEW_MAX_NS) --memory-advance $(SRAM_CLOCK_LEAD_NS)
