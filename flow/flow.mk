# Physical flow of rcu_channel and elnath_rcu, included by the root Makefile.
# PNR is the place-and-route command from tools/tools.mk.

FLOW_THREADS ?= 4
FLOW_BUILD ?= build
FLOW_LEVELS := rcu_channel elnath_rcu
OPENROAD ?= openroad

FLOW_NETLIST_rcu_channel ?= build/rcu_channel/synth/rcu_channel.v
FLOW_NETLIST_elnath_rcu ?= build/elnath_rcu/synth/elnath_rcu.v
FLOW_SDC_rcu_channel ?= constraints/rcu_channel.sdc
FLOW_SDC_elnath_rcu ?= constraints/elnath_rcu.sdc

FLOW_LIB := $(wildcard flow/lib/*.tcl)
FLOW_CORNERS := slow typ fast
FLOW_MODELS := $(foreach corner,$(FLOW_CORNERS),$(FLOW_BUILD)/rcu_channel/rcu_channel_$(corner).lib)

# $(call flow_env,LEVEL)
flow_env = FLOW_LEVEL=$(1) \
	FLOW_RESULTS=$(FLOW_BUILD)/$(1) \
	FLOW_NETLIST=$(FLOW_NETLIST_$(1)) \
	FLOW_SDC=$(FLOW_SDC_$(1)) \
	FLOW_PARTITION=$(FLOW_BUILD)/rcu_channel

# $(call flow_stage,LEVEL,SCRIPT)
flow_stage = mkdir -p $(FLOW_BUILD)/$(1) && $(call flow_env,$(1)) \
	$(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/$(1)/$(2).log flow/$(1)/$(2).tcl

# stages
$(FLOW_BUILD)/%/2_floorplan.odb: flow/%/floorplan.tcl flow/%/setup.tcl $(FLOW_LIB)
	$(call flow_stage,$*,floorplan)

$(FLOW_BUILD)/%/3_pdn.odb: $(FLOW_BUILD)/%/2_floorplan.odb flow/%/pdn.tcl
	$(call flow_stage,$*,pdn)

$(FLOW_BUILD)/%/4_place.odb: $(FLOW_BUILD)/%/3_pdn.odb flow/%/place.tcl
	$(call flow_stage,$*,place)

.PRECIOUS: $(FLOW_BUILD)/%/2_floorplan.odb $(FLOW_BUILD)/%/3_pdn.odb $(FLOW_BUILD)/%/4_place.odb

# netlists and constraints of each level
$(FLOW_BUILD)/rcu_channel/2_floorplan.odb: $(FLOW_NETLIST_rcu_channel)
$(FLOW_BUILD)/rcu_channel/4_place.odb: $(FLOW_SDC_rcu_channel)
$(FLOW_BUILD)/elnath_rcu/2_floorplan.odb: $(FLOW_NETLIST_elnath_rcu) \
	$(FLOW_BUILD)/rcu_channel/rcu_channel.lef $(FLOW_MODELS)
$(FLOW_BUILD)/elnath_rcu/4_place.odb: $(FLOW_SDC_elnath_rcu) $(FLOW_MODELS)

# The partition's abstract and timing models come from its placed database,
# one corner a session.
$(FLOW_BUILD)/rcu_channel/rcu_channel.lef: $(FLOW_BUILD)/rcu_channel/4_place.odb flow/rcu_channel/abstract.tcl
	$(call flow_stage,rcu_channel,abstract)

$(FLOW_BUILD)/rcu_channel/rcu_channel_%.lib: $(FLOW_BUILD)/rcu_channel/4_place.odb \
		flow/rcu_channel/timing_model.tcl $(FLOW_SDC_rcu_channel)
	$(call flow_env,rcu_channel) FLOW_CORNER=$* \
	  $(PNR) -exit -no_splash -threads $(FLOW_THREADS) \
	  -log $(FLOW_BUILD)/rcu_channel/timing_model_$*.log flow/rcu_channel/timing_model.tcl

# pictures
$(FLOW_BUILD)/%/4_place.png: $(FLOW_BUILD)/%/4_place.odb flow/lib/picture.tcl
	$(call flow_env,$*) FLOW_STAGE=4_place QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) flow/lib/picture.tcl

# Floorplan and scan check of the placed level; CHECK_DEF=FILE checks another DEF.
$(foreach level,$(FLOW_LEVELS),check-floorplan-$(level)): check-floorplan-%: \
		$(FLOW_BUILD)/%/4_place.odb scripts/check_floorplan.tcl
	$(call flow_env,$*) $(OPENROAD) -exit -no_splash -threads $(FLOW_THREADS) \
	  scripts/check_floorplan.tcl

.PHONY: $(foreach level,$(FLOW_LEVELS), \
	floorplan-$(level) pdn-$(level) place-$(level) picture-$(level) check-floorplan-$(level)) \
	abstract-rcu_channel
$(foreach level,$(FLOW_LEVELS),floorplan-$(level)): floorplan-%: $(FLOW_BUILD)/%/2_floorplan.odb
$(foreach level,$(FLOW_LEVELS),pdn-$(level)): pdn-%: $(FLOW_BUILD)/%/3_pdn.odb
$(foreach level,$(FLOW_LEVELS),place-$(level)): place-%: $(FLOW_BUILD)/%/4_place.odb
$(foreach level,$(FLOW_LEVELS),picture-$(level)): picture-%: $(FLOW_BUILD)/%/4_place.png
abstract-rcu_channel: $(FLOW_BUILD)/rcu_channel/rcu_channel.lef $(FLOW_MODELS)
