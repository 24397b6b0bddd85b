# Physical flow of rcu_channel and elnath_rcu, included by the root Makefile.
# PNR is the place-and-route command from tools/tools.mk.

FLOW_THREADS ?= 4
FLOW_BUILD ?= $(BUILD)
FLOW_LEVELS := rcu_channel elnath_rcu
OPENROAD ?= openroad

FLOW_NETLIST_rcu_channel ?= $(FLOW_BUILD)/rcu_channel/synth/rcu_channel.v
FLOW_NETLIST_elnath_rcu ?= $(FLOW_BUILD)/elnath_rcu/synth/elnath_rcu.v
FLOW_SDC_rcu_channel ?= constraints/rcu_channel.sdc
FLOW_SDC_elnath_rcu ?= constraints/elnath_rcu.sdc

FLOW_ECO_LIB := flow/lib/eco.tcl flow/lib/extract.tcl
FLOW_LIB := $(filter-out $(FLOW_ECO_LIB),$(wildcard flow/lib/*.tcl))
FLOW_CORNERS := slow typ fast
FLOW_MODELS := $(foreach corner,$(FLOW_CORNERS),$(FLOW_BUILD)/rcu_channel/rcu_channel_$(corner).lib)

# $(call flow_env,LEVEL)
flow_env = FLOW_LEVEL=$(1) \
	FLOW_OUTLINE=$(OUTLINE) \
	FLOW_RESULTS=$(FLOW_BUILD)/$(1) \
	FLOW_NETLIST=$(FLOW_NETLIST_$(1)) \
	FLOW_SDC=$(FLOW_SDC_$(1)) \
	FLOW_PARTITION=$(FLOW_BUILD)/rcu_channel

# $(call flow_stage,LEVEL,SCRIPT)
flow_stage = mkdir -p $(FLOW_BUILD)/$(1) && $(call flow_env,$(1)) \
	$(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$(1)/$(2).log flow/$(1)/$(2).tcl

# Stages. Each
# stage has a stamp of the content of its inputs: its script,
# the level's settings, the shared procedures, the stage before it and the
# netlist, constraints and partition views that it reads. A stage is redone
# when that content changes, not when a date does.
FLOW_NEEDS_2_floorplan_rcu_channel := $(FLOW_NETLIST_rcu_channel)
FLOW_NEEDS_4_place_rcu_channel := $(FLOW_SDC_rcu_channel)
FLOW_PINS_standard := flow/elnath_rcu/release_pins.txt
FLOW_PINS_compact := flow/elnath_rcu/compact_pins.txt
FLOW_NEEDS_2_floorplan_elnath_rcu := $(FLOW_NETLIST_elnath_rcu) $(FLOW_BUILD)/rcu_channel/rcu_channel.lef $(FLOW_MODELS) \
	$(FLOW_PINS_$(OUTLINE))
FLOW_NEEDS_4_place_elnath_rcu := $(FLOW_SDC_elnath_rcu) $(FLOW_MODELS)
FLOW_NEEDS_5_cts_elnath_rcu := $(FLOW_BUILD)/rcu_channel/rcu_channel_slow.latency

# $(call flow_stage_rules,LEVEL,STAGE,SCRIPT,STAGE BEFORE,OTHER OUTPUTS)
define flow_stage_rules
$(FLOW_BUILD)/$(1)/$(2).sha: FORCE $(if $(4),$(FLOW_BUILD)/$(1)/$(4).odb) $(FLOW_NEEDS_$(2)_$(1))
	@$$(call content_stamp,$$@,flow/$(1)/$(3).tcl flow/$(1)/setup.tcl $(FLOW_LIB) \
	  $(if $(4),$(FLOW_BUILD)/$(1)/$(4).odb) $(FLOW_NEEDS_$(2)_$(1)),$$(PNR_VERSION) $(FLOW_THREADS))

$(FLOW_BUILD)/$(1)/$(2).odb $(5) &: $(FLOW_BUILD)/$(1)/$(2).sha
	$$(call flow_stage,$(1),$(3))
endef
# The ECO stage works on the routed database in two sessions: the first
# extracts its parasitics at the slow and fast corners, the second repairs
# and routes again. It writes the final database, DEF and netlist, from
# which the GDS, the views and sign-off are made.
define eco_stage_rules
$(FLOW_BUILD)/$(1)/7_eco.sha: FORCE $(FLOW_BUILD)/$(1)/6_route.odb
	@$$(call content_stamp,$$@,flow/$(1)/eco.tcl flow/$(1)/setup.tcl $(FLOW_LIB) $(FLOW_ECO_LIB) \
	  $(FLOW_BUILD)/$(1)/6_route.odb,$$(PNR_VERSION) $(FLOW_THREADS))

$(FLOW_BUILD)/$(1)/7_eco.odb $(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.v &: \
		$(FLOW_BUILD)/$(1)/7_eco.sha
	$(call flow_env,$(1)) $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$(1)/extract.log flow/lib/extract.tcl
	$$(call flow_stage,$(1),eco)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_stage_rules,$(level),2_floorplan,floorplan,)) \
	$(eval $(call flow_stage_rules,$(level),3_pdn,pdn,2_floorplan)) \
	$(eval $(call flow_stage_rules,$(level),4_place,place,3_pdn)) \
	$(eval $(call flow_stage_rules,$(level),5_cts,cts,4_place)) \
	$(eval $(call flow_stage_rules,$(level),6_route,route,5_cts)) \
	$(eval $(call eco_stage_rules,$(level))))

.PRECIOUS: $(FLOW_BUILD)/%/2_floorplan.odb $(FLOW_BUILD)/%/3_pdn.odb $(FLOW_BUILD)/%/4_place.odb \
	$(FLOW_BUILD)/%/5_cts.odb $(FLOW_BUILD)/%/6_route.odb $(FLOW_BUILD)/%/7_eco.odb \
	$(FLOW_BUILD)/%/final.odb $(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/final.v

# GDS: the routed DEF with the layouts of the kit's cells and SRAMs, and at
# the top the partition's own GDS
FLOW_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
FLOW_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FLOW_LEFS := $(FLOW_PLATFORM)/lef/sg13g2_tech.lef $(FLOW_PLATFORM)/lef/sg13g2_stdcell.lef
FLOW_LEFS_rcu_channel := $(FLOW_LEFS) $(FLOW_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
FLOW_LEFS_elnath_rcu := $(FLOW_LEFS) $(FLOW_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef \
	$(FLOW_BUILD)/rcu_channel/rcu_channel.lef
FLOW_CELLS_rcu_channel := $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds \
	$(FLOW_KIT)/sg13g2_sram/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds
FLOW_CELLS_elnath_rcu := $(FLOW_PLATFORM)/gds/sg13g2_stdcell.gds \
	$(FLOW_KIT)/sg13g2_sram/gds/RM_IHPSG13_1P_256x64_c2_bm_bist.gds \
	$(FLOW_BUILD)/rcu_channel/final.gds
# The SRAMs' bit-cell kits hold no shapes of their own.
FLOW_GDS_EMPTY := RM_IHPSG13_[12]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KLAYOUT ?= klayout

$(FLOW_BUILD)/%/final.gds: $(FLOW_BUILD)/%/final.def flow/lib/gds.py
	$(KLAYOUT) -zz -r flow/lib/gds.py -rd routed=$< -rd out=$@ \
	  -rd map=$(FLOW_PLATFORM)/sg13g2.map -rd lefs="$(FLOW_LEFS_$*)" -rd cells="$(FLOW_CELLS_$*)" \
	  -rd empty='$(FLOW_GDS_EMPTY)' > $(FLOW_BUILD)/$*/gds.log 2>&1 || { cat $(FLOW_BUILD)/$*/gds.log; exit 1; }
	cat $(FLOW_BUILD)/$*/gds.log
$(FLOW_BUILD)/elnath_rcu/final.gds: $(FLOW_BUILD)/rcu_channel/final.gds $(FLOW_BUILD)/rcu_channel/rcu_channel.lef

# The partition's abstract and timing models come from its final database,
# one corner a session.
$(FLOW_BUILD)/rcu_channel/rcu_channel.lef: $(FLOW_BUILD)/rcu_channel/final.odb flow/rcu_channel/abstract.tcl
	$(call flow_stage,rcu_channel,abstract)

$(FLOW_BUILD)/rcu_channel/rcu_channel_%.lib $(FLOW_BUILD)/rcu_channel/rcu_channel_%.latency: \
		$(FLOW_BUILD)/rcu_channel/final.odb \
		flow/rcu_channel/timing_model.tcl $(FLOW_SDC_rcu_channel)
	$(call flow_env,rcu_channel) FLOW_CORNER=$* \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/rcu_channel/timing_model_$*.log flow/rcu_channel/timing_model.tcl

# pictures
$(FLOW_BUILD)/%/4_place.png: $(FLOW_BUILD)/%/4_place.odb flow/lib/picture.tcl
	$(call flow_env,$*) FLOW_STAGE=4_place QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/lib/picture.tcl

$(FLOW_BUILD)/%/7_eco.png: $(FLOW_BUILD)/%/7_eco.odb flow/lib/picture.tcl
	$(call flow_env,$*) FLOW_STAGE=7_eco QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/lib/picture.tcl

# global route of the placed level, for its congestion
$(FLOW_BUILD)/%/4_place.congestion.log: $(FLOW_BUILD)/%/4_place.odb scripts/congestion.tcl
	$(call flow_env,$*) FLOW_STAGE=4_place \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) -log $@ scripts/congestion.tcl

# Floorplan and scan check of the placed level; CHECK_DEF=FILE checks another DEF.
$(foreach level,$(FLOW_LEVELS),check-floorplan-$(level)): check-floorplan-%: \
		$(FLOW_BUILD)/%/4_place.odb scripts/check_floorplan.tcl
	$(call flow_env,$*) $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) \
	  scripts/check_floorplan.tcl

.PHONY: $(foreach level,$(FLOW_LEVELS), \
	floorplan-$(level) pdn-$(level) place-$(level) cts-$(level) route-$(level) gds-$(level) final-$(level) \
	picture-$(level) congestion-$(level) route-picture-$(level) eco-$(level) final-picture-$(level) check-floorplan-$(level)) \
	abstract-rcu_channel views
$(foreach level,$(FLOW_LEVELS),floorplan-$(level)): floorplan-%: $(FLOW_BUILD)/%/2_floorplan.odb
$(foreach level,$(FLOW_LEVELS),pdn-$(level)): pdn-%: $(FLOW_BUILD)/%/3_pdn.odb
$(foreach level,$(FLOW_LEVELS),place-$(level)): place-%: $(FLOW_BUILD)/%/4_place.odb
$(foreach level,$(FLOW_LEVELS),cts-$(level)): cts-%: $(FLOW_BUILD)/%/5_cts.odb
$(foreach level,$(FLOW_LEVELS),route-$(level)): route-%: $(FLOW_BUILD)/%/6_route.odb
$(foreach level,$(FLOW_LEVELS),eco-$(level)): eco-%: $(FLOW_BUILD)/%/final.odb
$(foreach level,$(FLOW_LEVELS),gds-$(level)): gds-%: $(FLOW_BUILD)/%/final.gds
$(foreach level,$(FLOW_LEVELS),final-$(level)): final-%: $(FLOW_BUILD)/%/final.odb $(FLOW_BUILD)/%/final.def \
	$(FLOW_BUILD)/%/final.v $(FLOW_BUILD)/%/final.gds
$(foreach level,$(FLOW_LEVELS),picture-$(level)): picture-%: $(FLOW_BUILD)/%/4_place.png
$(foreach level,$(FLOW_LEVELS),congestion-$(level)): congestion-%: $(FLOW_BUILD)/%/4_place.congestion.log
$(foreach level,$(FLOW_LEVELS),route-picture-$(level)): route-picture-%: $(FLOW_BUILD)/%/6_route.png
$(foreach level,$(FLOW_LEVELS),final-picture-$(level)): final-picture-%: $(FLOW_BUILD)/%/7_eco.png
abstract-rcu_channel views: $(FLOW_BUILD)/rcu_channel/rcu_channel.lef $(FLOW_MODELS) \
	$(FLOW_BUILD)/rcu_channel/rcu_channel_slow.latency
