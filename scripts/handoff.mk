# Hand-off views of each level in build/handoff/LEVEL/views: GDS, abstract,
# timing models, netlist, parasitics and constraints at each corner and mode

HANDOFF ?= $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := slow typ fast
HANDOFF_INSTANCES_rcu_channel :=
HANDOFF_INSTANCES_elnath_rcu := u_chan0 u_chan1 u_chan2 u_chan3
HANDOFF_THREADS := 4

# Final layout of a level, from the ECO stage: FOLDER/STAGE.odb, .def, .v
# and .gds. HANDOFF_RESULTS_LEVEL and HANDOFF_STAGE_LEVEL can name another
# one, such as a metal-only fix's, and HANDOFF_LEVELS the levels to hand off.
HANDOFF_LEVELS ?= $(LEVELS)
HANDOFF_RESULTS_rcu_channel ?= $(BUILD)/rcu_channel
HANDOFF_RESULTS_elnath_rcu ?= $(BUILD)/elnath_rcu
HANDOFF_STAGE_rcu_channel ?= final
HANDOFF_STAGE_elnath_rcu ?= final
handoff_stage = $(HANDOFF_STAGE_$(1))
handoff_layout = $(HANDOFF_RESULTS_$(1))/$(HANDOFF_STAGE_$(1)).$(2)
HANDOFF_ODB_rcu_channel = $(call handoff_layout,rcu_channel,odb)
HANDOFF_ODB_elnath_rcu = $(call handoff_layout,elnath_rcu,odb)
HANDOFF_NETLIST_rcu_channel = $(call handoff_layout,rcu_channel,v)
HANDOFF_NETLIST_elnath_rcu = $(call handoff_layout,elnath_rcu,v)
HANDOFF_PARTITION_VIEWS := $(addprefix $(BUILD)/rcu_channel/rcu_channel,.lef _slow.lib _typ.lib _fast.lib)

# Each level's own layout, and at the top also the partition's views, which
# the top's abstract and models read
HANDOFF_LAYOUT_rcu_channel = $(HANDOFF_ODB_rcu_channel) $(HANDOFF_NETLIST_rcu_channel) \
	$(call handoff_layout,rcu_channel,def) $(call handoff_layout,rcu_channel,gds) $(HANDOFF_PARTITION_VIEWS)
HANDOFF_LAYOUT_elnath_rcu = $(HANDOFF_ODB_elnath_rcu) $(HANDOFF_NETLIST_elnath_rcu) \
	$(call handoff_layout,elnath_rcu,def) $(call handoff_layout,elnath_rcu,gds) $(HANDOFF_PARTITION_VIEWS)

# Tolerances of the views check, in ns. The hand-off constraints must time
# every port as the level's own constraints do, up to the rounding of the
# latency to 0.1 ps and the register nearest the mean that those take as
# reference. The top's models must give each port's slack within the
# tolerance of flat timing on the same netlists and parasitics.
HANDOFF_SDC_TOLERANCE := 0.005
HANDOFF_ARC_TOLERANCE := 0.05

.PHONY: handoff handoff-views check-views
handoff:
	$(MAKE) --no-print-directory final-rcu_channel views final-elnath_rcu
	$(MAKE) --no-print-directory handoff-views check-views

handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/views.txt)

# $(call handoff_timer,LEVEL,MODE,CORNER,STEP,SDC)
handoff_timer = HANDOFF_CORNER=$(3) HANDOFF_MODE=$(2) HANDOFF_STEP=$(4) HANDOFF_SDC=$(5) \
	HANDOFF_OUT=$(HANDOFF)/$(1)/$(2)_$(3)/$(4) HANDOFF_DESIGN=$(1) HANDOFF_MEMORIES='RM_IHPSG13_*' \
	HANDOFF_LIBS="$(call flat_libs,$(3))" \
	HANDOFF_NETLISTS="$(HANDOFF)/rcu_channel/timer/netlist.v $(if $(HANDOFF_INSTANCES_$(1)),$(HANDOFF)/$(1)/timer/netlist.v)" \
	HANDOFF_SPEF=$(HANDOFF)/$(1)/timer/$(3).spef HANDOFF_INSTANCES="$(HANDOFF_INSTANCES_$(1))" \
	HANDOFF_PARTITION_SPEF=$(HANDOFF)/rcu_channel/timer/$(3).spef \
	$(STA) -no_splash -threads 1 -exit scripts/handoff_timer.tcl > $(HANDOFF)/$(1)/$(2)_$(3)/$(4).log 2>&1 \
	|| { tail -20 $(HANDOFF)/$(1)/$(2)_$(3)/$(4).log; exit 1; }

# The layout is found by its content, never built from here: a missing
# file fails, and make handoff runs the flow first.
define handoff_level_rules
$(HANDOFF)/$(1)/layout.sha: FORCE
	@for file in $(HANDOFF_LAYOUT_$(1)); do test -s $$$$file || { echo "$$$$file is missing or empty"; exit 1; }; done
	@$$(call content_stamp,$$@,$(HANDOFF_LAYOUT_$(1)) constraints/$(1).sdc,$(call handoff_stage,$(1)))

$(HANDOFF)/$(1)/extracted.max.spef $(HANDOFF)/$(1)/extracted.nom.spef $(HANDOFF)/$(1)/extracted.min.spef &: \
		$(HANDOFF)/$(1)/layout.sha scripts/flat_extract.tcl
	FLAT_DEF=$(call handoff_layout,$(1),def) FLAT_LEFS="$(FLAT_LEFS_$(1))" FLAT_RULES=$(FLAT_RULES) \
	  FLAT_SPEF=$(HANDOFF)/$(1)/extracted $(PNR) -exit -no_splash -threads 1 \
	  -log $(HANDOFF)/$(1)/extract.log scripts/flat_extract.tcl > /dev/null
	for rc in max nom min; do mv $(HANDOFF)/$(1)/extracted.$$$$rc $(HANDOFF)/$(1)/extracted.$$$$rc.spef; done

# copies for the timer, with nets that share an instance's name renamed
$(HANDOFF)/$(1)/timer/netlist.v $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/timer/$(corner).spef) &: \
		$(HANDOFF)/$(1)/extracted.max.spef scripts/flat_names.py
	mkdir -p $(HANDOFF)/$(1)/timer
	$(PYTHON) scripts/flat_names.py $(HANDOFF_NETLIST_$(1)) $(HANDOFF)/$(1)/timer/netlist.v \
	  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/extracted.$(FLAT_RC_$(corner)).spef $(HANDOFF)/$(1)/timer/$(corner).spef)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_level_rules,$(level))))

.PRECIOUS: $(HANDOFF)/%/extracted.max.spef $(HANDOFF)/%/extracted.nom.spef $(HANDOFF)/%/extracted.min.spef

# Constraints of one mode and corner. The level's own constraints are read
# with its netlist and parasitics, the timer's resolved constraints are
# written, and each port delay against a register's clock pin becomes a
# number against the clock. The result is then read alone in a new session.
define handoff_sdc_rules
$(HANDOFF)/$(1)/$(2)_$(3)/resolve/slack.txt $(HANDOFF)/$(1)/$(2)_$(3)/resolve/resolved.sdc \
		$(HANDOFF)/$(1)/$(2)_$(3)/resolve/latency.txt &: \
		$(HANDOFF)/rcu_channel/timer/netlist.v $(HANDOFF)/$(1)/timer/netlist.v \
		constraints/$(1).sdc scripts/handoff_timer.tcl
	mkdir -p $(HANDOFF)/$(1)/$(2)_$(3)
	$(call handoff_timer,$(1),$(2),$(3),resolve,constraints/$(1).sdc)

$(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc: $(HANDOFF)/$(1)/$(2)_$(3)/resolve/slack.txt scripts/handoff_sdc.py
	mkdir -p $(HANDOFF)/$(1)/sdc
	$(PYTHON) scripts/handoff_sdc.py --design $(1) --mode $(2) --corner $(3) --source constraints/$(1).sdc \
	  --resolved $(HANDOFF)/$(1)/$(2)_$(3)/resolve/resolved.sdc --latency $(HANDOFF)/$(1)/$(2)_$(3)/resolve/latency.txt \
	  $(if $(HANDOFF_INSTANCES_$(1)),--flat) --out $$@

$(HANDOFF)/$(1)/$(2)_$(3)/check/slack.txt: $(HANDOFF)/$(1)/sdc/$(1)_$(2)_$(3).sdc scripts/handoff_timer.tcl
	$(call handoff_timer,$(1),$(2),$(3),check,$$<)
endef
$(foreach level,$(LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_sdc_rules,$(level),$(mode),$(corner))))))

# The top's abstract, in a folder of its own with the models
HANDOFF_TOP_MODELS := $(HANDOFF)/elnath_rcu/model
$(HANDOFF_TOP_MODELS)/elnath_rcu.lef: $(HANDOFF)/elnath_rcu/layout.sha flow/elnath_rcu/abstract.tcl
	mkdir -p $(HANDOFF_TOP_MODELS)
	$(call flow_env,elnath_rcu) FLOW_RESULTS=$(HANDOFF_RESULTS_elnath_rcu) FLOW_STAGE=$(call handoff_stage,elnath_rcu) \
	  FLOW_VIEWS=$(HANDOFF_TOP_MODELS) \
	  $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_TOP_MODELS)/abstract.log flow/elnath_rcu/abstract.tcl

# The top's timing models, one mode and one corner a session, from the
# netlists, parasitics and constraints that the views hand off, with the
# partitions read flat. A Liberty model holds one mode, so scan shift gets
# models of its own.
define handoff_model_rules
$(HANDOFF_TOP_MODELS)/elnath_rcu_$(1)_$(2).lib: $(HANDOFF)/elnath_rcu/sdc/elnath_rcu_$(1)_$(2).sdc \
		$(HANDOFF)/rcu_channel/timer/netlist.v $(HANDOFF)/elnath_rcu/timer/netlist.v flow/elnath_rcu/timing_model.tcl
	mkdir -p $(HANDOFF_TOP_MODELS)
	sed '/^set_driving_cell/d' $$< > $(HANDOFF_TOP_MODELS)/elnath_rcu_$(1)_$(2).sdc
	HANDOFF_CORNER=$(2) HANDOFF_MODE=$(1) HANDOFF_DESIGN=elnath_rcu HANDOFF_LIBS="$(call flat_libs,$(2))" \
	  HANDOFF_NETLISTS="$(HANDOFF)/rcu_channel/timer/netlist.v $(HANDOFF)/elnath_rcu/timer/netlist.v" \
	  HANDOFF_SPEF=$(HANDOFF)/elnath_rcu/timer/$(2).spef HANDOFF_INSTANCES="$(HANDOFF_INSTANCES_elnath_rcu)" \
	  HANDOFF_PARTITION_SPEF=$(HANDOFF)/rcu_channel/timer/$(2).spef \
	  HANDOFF_SDC=$(HANDOFF_TOP_MODELS)/elnath_rcu_$(1)_$(2).sdc HANDOFF_MODEL=$$@.new \
	  $(PNR) -exit -no_splash -threads $(HANDOFF_THREADS) -log $(HANDOFF_TOP_MODELS)/timing_model_$(1)_$(2).log \
	  flow/elnath_rcu/timing_model.tcl > /dev/null \
	  || { tail -20 $(HANDOFF_TOP_MODELS)/timing_model_$(1)_$(2).log; exit 1; }
	mv $$@.new $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_model_rules,$(mode),$(corner)))))

# Views of each level. The partition's abstract and models are the flow's,
# which the top was built and signed off with, and its layout stamp holds them.
HANDOFF_LEF_rcu_channel := $(BUILD)/rcu_channel/rcu_channel.lef
HANDOFF_LEF_elnath_rcu := $(HANDOFF_TOP_MODELS)/elnath_rcu.lef
HANDOFF_LIBS_rcu_channel := $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/rcu_channel/rcu_channel_$(corner).lib)
HANDOFF_LIBS_elnath_rcu := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP_MODELS)/elnath_rcu_$(mode)_$(corner).lib))
handoff_sdcs = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/sdc/$(1)_$(mode)_$(corner).sdc))

define handoff_views_rules
$(HANDOFF)/$(1)/views.txt: $(HANDOFF)/$(1)/layout.sha $(HANDOFF)/$(1)/extracted.max.spef \
		$(filter $(HANDOFF)/%,$(HANDOFF_LEF_$(1)) $(HANDOFF_LIBS_$(1))) $(call handoff_sdcs,$(1))
	mkdir -p $(HANDOFF)/$(1)/views && cd $(HANDOFF)/$(1)/views && rm -f *
	cp $(call handoff_layout,$(1),gds) $(HANDOFF)/$(1)/views/$(1).gds
	cp $(HANDOFF_NETLIST_$(1)) $(HANDOFF)/$(1)/views/$(1).v
	cp $(HANDOFF_LEF_$(1)) $(HANDOFF_LIBS_$(1)) $(call handoff_sdcs,$(1)) $(HANDOFF)/$(1)/views/
	for pair in slow:max typ:nom fast:min; do \
	  cp $(HANDOFF)/$(1)/extracted.$$$${pair#*:}.spef $(HANDOFF)/$(1)/views/$(1)_$$$${pair%:*}.spef; done
	cd $(HANDOFF)/$(1)/views && sha256sum * > ../views.txt
	cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_views_rules,$(level))))

# The top's models against flat timing: both read the hand-off constraints
# of the mode with every port delay at 0 and no input driver, so that each
# port's slack is the model's arc.
define handoff_arcs_rules
$(HANDOFF)/elnath_rcu/$(1)_$(2)/arcs.sdc: $(HANDOFF)/elnath_rcu/sdc/elnath_rcu_$(1)_$(2).sdc scripts/handoff_arcs.py
	$(PYTHON) scripts/handoff_arcs.py --mode $(1) $$< $$@

$(HANDOFF)/elnath_rcu/$(1)_$(2)/flat/slack.txt: $(HANDOFF)/elnath_rcu/$(1)_$(2)/arcs.sdc scripts/handoff_timer.tcl
	$$(call handoff_timer,elnath_rcu,$(1),$(2),flat,$$<)

$(HANDOFF)/elnath_rcu/$(1)_$(2)/model/slack.txt: $(HANDOFF)/elnath_rcu/$(1)_$(2)/arcs.sdc \
		$(HANDOFF_TOP_MODELS)/elnath_rcu_$(1)_$(2).lib scripts/handoff_model.tcl
	HANDOFF_OUT=$$(dir $$@) HANDOFF_DESIGN=elnath_rcu HANDOFF_MODE=$(1) HANDOFF_SDC=$$< \
	  HANDOFF_MODEL=$(HANDOFF_TOP_MODELS)/elnath_rcu_$(1)_$(2).lib \
	  $(STA) -no_splash -threads 1 -exit scripts/handoff_model.tcl > $(HANDOFF)/elnath_rcu/$(1)_$(2)/model.log 2>&1 \
	  || { tail -20 $(HANDOFF)/elnath_rcu/$(1)_$(2)/model.log; exit 1; }
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(eval $(call handoff_arcs_rules,$(mode),$(corner)))))
.PRECIOUS: $(HANDOFF)/elnath_rcu/%/arcs.sdc

# The views against the layout they came from. CHECK_VIEWS_LEVELS can
# leave levels out. The check reads each level's DEF as LEVEL/final.def
# under one folder, so links to the layouts are made there.
CHECK_VIEWS_LEVELS ?= $(HANDOFF_LEVELS)
check-views: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)/views.txt) \
		$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		  $(HANDOFF)/$(level)/$(mode)_$(corner)/check/slack.txt))) \
		$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
		  $(HANDOFF)/elnath_rcu/$(mode)_$(corner)/flat/slack.txt $(HANDOFF)/elnath_rcu/$(mode)_$(corner)/model/slack.txt)) \
		scripts/check_views.py
	rm -rf $(HANDOFF)/layouts
	$(foreach level,$(CHECK_VIEWS_LEVELS),mkdir -p $(HANDOFF)/layouts/$(level) && \
	  ln -s $(abspath $(call handoff_layout,$(level),def)) $(HANDOFF)/layouts/$(level)/final.def && ) true
	$(PYTHON) scripts/check_views.py --handoff $(HANDOFF) --build $(HANDOFF)/layouts --levels $(CHECK_VIEWS_LEVELS) \
	  --modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --top elnath_rcu \
	  --sdc-tolerance $(HANDOFF_SDC_TOLERANCE) --arc-tolerance $(HANDOFF_ARC_TOLERANCE) \
	  --report $(HANDOFF)/check_views.rpt

# Bad views, each in a tree of its own that holds copies of one level's
# check inputs from $(HANDOFF). Those are read as they stand and never
# rebuilt from here, so make handoff must have run. The check must pass the
# good views, then fail every case, and fail it at what the case changed and
# nowhere else.
HANDOFF_CASES ?= $(HANDOFF)-cases
VIEWS_BAD_LEF ?= tests/cases/views_bad_lef.py
VIEWS_BAD_SDC ?= tests/cases/views_bad_sdc.py
VIEWS_BAD_MODEL ?= tests/cases/views_bad_model.py

handoff_case_runs := $(addprefix lef_,$(LEVELS))
handoff_case_tree = $(HANDOFF_CASES)/$(patsubst check-views-case-%,%,$@)
handoff_case_escape = sed 's/[][\.*^$$]/\\&/g'

# $(call handoff_case_check,TREE,LEVELS,REPORT)
handoff_case_check = $(PYTHON) scripts/check_views.py --handoff $(1) --build $(BUILD) --levels $(2) \
	--modes $(HANDOFF_MODES) --corners $(HANDOFF_CORNERS) --top elnath_rcu \
	--sdc-tolerance $(HANDOFF_SDC_TOLERANCE) --arc-tolerance $(HANDOFF_ARC_TOLERANCE) --report $(3) > /dev/null

# check inputs of a level, and what its timer session reads at one corner
handoff_case_inputs = $(1)/views/$(1).lef $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	$(1)/views/$(1)_$(mode)_$(corner).sdc $(addprefix $(1)/$(mode)_$(corner)/,resolve/slack.txt check/slack.txt \
	  $(if $(HANDOFF_INSTANCES_$(1)),arcs.sdc flat/slack.txt model/slack.txt))))
# $(call handoff_case_timer_inputs,LEVEL,CORNER)
handoff_case_timer_inputs = rcu_channel/timer/netlist.v rcu_channel/timer/$(2).spef \
	$(if $(HANDOFF_INSTANCES_$(1)),$(1)/timer/netlist.v $(1)/timer/$(2).spef)

# $(call handoff_case_copy,TREE,FILES)
handoff_case_copy = mkdir -p $(1) && cd $(HANDOFF) && cp --parents $(2) $(abspath $(1))

# The timer step that reads the bad file is run again in the tree, with the
# bad file given as old so that make never rewrites it from the good views.
# $(call handoff_case_timer,TREE,BAD_FILE,RESULT)
handoff_case_timer = $(MAKE) --no-print-directory HANDOFF=$(1) -o $(2) $(3) > $(1)/timer.log 2>&1 \
	|| { tail -20 $(1)/timer.log; exit 1; }

# $(call handoff_case_verdict,TREE,LEVEL): every pattern in TREE/expected
# must match a line of the report, and every FAIL line one in TREE/allowed
handoff_case_verdict = if $(call handoff_case_check,$(1),$(2),$(1)/check_views.rpt); then \
	  echo "FAIL: the views check passed $(notdir $(1))"; exit 1; fi; \
	while read -r pattern; do grep -qE -- "$$pattern" $(1)/check_views.rpt \
	  || { echo "FAIL: $(notdir $(1)) failed without a line '$$pattern'"; exit 1; }; done < $(1)/expected; \
	if grep -E '^ *FAIL' $(1)/check_views.rpt | grep -vE -f $(1)/allowed; then \
	  echo "FAIL: $(notdir $(1)) failed for another reason too"; exit 1; fi; \
	grep -E -e '^ *FAIL' -f $(1)/expected $(1)/check_views.rpt | sed 's/^ */$(notdir $(1)): /'

# side of the port slack that a -max or -min delay moves
handoff_case_side = $(if $(filter max,$(1)),setup,hold)

check-views-good: scripts/check_views.py
	rm -rf $(HANDOFF_CASES) && mkdir -p $(HANDOFF_CASES)
	$(call handoff_case_check,$(HANDOFF),$(LEVELS),$(HANDOFF_CASES)/good.rpt) \
	  || { echo "FAIL: the views in $(HANDOFF) do not pass the views check, see $(HANDOFF_CASES)/good.rpt"; exit 1; }
	@echo "good views: $$(tail -1 $(HANDOFF_CASES)/good.rpt)"

# one pin moved and one turned round
$(addprefix check-views-case-lef_,$(LEVELS)): check-views-case-lef_%: check-views-good $(VIEWS_BAD_LEF)
	$(call handoff_case_copy,$(handoff_case_tree),$(call handoff_case_inputs,$*))
	$(PYTHON) $(VIEWS_BAD_LEF) $(HANDOFF)/$*/views/$*.lef $(handoff_case_tree)/$*/views/$*.lef > $(handoff_case_tree)/made \
	  && cat $(handoff_case_tree)/made
	read -r moved turned direction < <(sed -nE 's/.*: (\S+) moved .*, (\S+) turned to (INPUT|OUTPUT)$$/\1 \2 \3/p' \
	  $(handoff_case_tree)/made | $(handoff_case_escape)); \
	[ -n "$$direction" ] || { echo "FAIL: cannot read $(handoff_case_tree)/made"; exit 1; }; \
	was=$$([ $$direction = INPUT ] && echo OUTPUT || echo INPUT); \
	printf '%s\n' "^  FAIL: $$moved: the layout's shape " \
	  "^  FAIL: $$turned: $$direction \w+ in the abstract, $$was \w+ in the layout$$" > $(handoff_case_tree)/expected; \
	echo "^  FAIL: ($$moved|$$turned): " > $(handoff_case_tree)/allowed
	$(call handoff_case_verdict,$(handoff_case_tree),$*)

# One port delay 0.02 ns larger in the hand-off constraints of one mode and
# corner. Only the session that reads them alone is run again. The top's
# arcs and models are kept from the good views, since both leave the port
# delays out.
# $(call handoff_sdc_case,NAME,LEVEL,MODE_CORNER,DELAY,SIDE)
define handoff_sdc_case
handoff_case_runs += $(1)_$(2)
check-views-case-$(1)_$(2): check-views-good $(VIEWS_BAD_SDC)
	$$(call handoff_case_copy,$$(handoff_case_tree),$$(call handoff_case_inputs,$(2)) \
	  $$(call handoff_case_timer_inputs,$(2),$(lastword $(subst _, ,$(3)))))
	rm $$(handoff_case_tree)/$(2)/$(3)/check/slack.txt
	mkdir -p $$(handoff_case_tree)/$(2)/sdc
	$$(PYTHON) $$(VIEWS_BAD_SDC) --delay $(4) --side $(5) --slack $$(HANDOFF)/$(2)/$(3)/resolve/slack.txt \
	  $$(HANDOFF)/$(2)/sdc/$(2)_$(3).sdc $$(handoff_case_tree)/$(2)/sdc/$(2)_$(3).sdc > $$(handoff_case_tree)/made \
	  && cat $$(handoff_case_tree)/made
	cp $$(handoff_case_tree)/$(2)/sdc/$(2)_$(3).sdc $$(handoff_case_tree)/$(2)/views/
	$$(call handoff_case_timer,$$(handoff_case_tree),$$(handoff_case_tree)/$(2)/sdc/$(2)_$(3).sdc, \
	  $$(handoff_case_tree)/$(2)/$(3)/check/slack.txt)
	port=$$$$(sed -nE 's/.*: -$(5) $(4) delay of (\S+) .*/\1/p' $$(handoff_case_tree)/made | $$(handoff_case_escape)); \
	[ -n "$$$$port" ] || { echo "FAIL: cannot read $$(handoff_case_tree)/made"; exit 1; }; \
	printf '%s\n' "^  FAIL: $(2)_$(3)\.sdc: .* at $$$$port $(call handoff_case_side,$(5)) \(" \
	  "^    port slack differs by [0-9.]+ ns at $$$$port $(call handoff_case_side,$(5)) \(" > $$(handoff_case_tree)/expected; \
	echo "^  FAIL: $(2)_$(3)\.sdc: " > $$(handoff_case_tree)/allowed
	$$(call handoff_case_verdict,$$(handoff_case_tree),$(2))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_case,sdc,$(level),func_slow,input,max)))
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_case,sdc_hold,$(level),func_slow,input,min)))
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_case,sdc_output,$(level),func_slow,output,max)))
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_case,sdc_fast,$(level),func_fast,input,max)))
$(foreach level,$(LEVELS),$(eval $(call handoff_sdc_case,sdc_shift,$(level),shift_slow,input,max)))

# One check arc 0.2 ns later in the top's model of one mode and corner
# $(call handoff_model_case,NAME,MODE_CORNER,ARC)
define handoff_model_case
handoff_case_runs += $(1)_elnath_rcu
check-views-case-$(1)_elnath_rcu: check-views-good $(VIEWS_BAD_MODEL)
	$$(call handoff_case_copy,$$(handoff_case_tree),$$(call handoff_case_inputs,elnath_rcu))
	rm $$(handoff_case_tree)/elnath_rcu/$(2)/model/slack.txt
	mkdir -p $$(handoff_case_tree)/elnath_rcu/model
	$$(PYTHON) $$(VIEWS_BAD_MODEL) --arc $(3) --slack $$(HANDOFF)/elnath_rcu/$(2)/flat/slack.txt \
	  $$(HANDOFF_TOP_MODELS)/elnath_rcu_$(2).lib $$(handoff_case_tree)/elnath_rcu/model/elnath_rcu_$(2).lib \
	  > $$(handoff_case_tree)/made && cat $$(handoff_case_tree)/made
	$$(call handoff_case_timer,$$(handoff_case_tree),$$(handoff_case_tree)/elnath_rcu/model/elnath_rcu_$(2).lib \
	  -o $$(handoff_case_tree)/elnath_rcu/$(2)/arcs.sdc,$$(handoff_case_tree)/elnath_rcu/$(2)/model/slack.txt)
	pin=$$$$(sed -nE 's/.*: $(3) arc of (\S+) to .*/\1/p' $$(handoff_case_tree)/made | $$(handoff_case_escape)); \
	[ -n "$$$$pin" ] || { echo "FAIL: cannot read $$(handoff_case_tree)/made"; exit 1; }; \
	printf '%s\n' "^  FAIL: $(subst _, ,$(2)): .* at $$$$pin $(3) \(" \
	  "^    port slack differs by [0-9.]+ ns at $$$$pin $(3) \(" > $$(handoff_case_tree)/expected; \
	echo "^  FAIL: $(subst _, ,$(2)): " > $$(handoff_case_tree)/allowed
	$$(call handoff_case_verdict,$$(handoff_case_tree),elnath_rcu)
endef
$(eval $(call handoff_model_case,model,func_slow,setup))
$(eval $(call handoff_model_case,model_hold,func_slow,hold))
$(eval $(call handoff_model_case,model_fast,func_fast,setup))
$(eval $(call handoff_model_case,model_shift,shift_slow,setup))

.PHONY: check-views-cases check-views-good $(addprefix check-views-case-,$(handoff_case_runs))
check-views-cases: $(addprefix check-views-case-,$(handoff_case_runs))
	@echo "PASS: the views check passes the good views and fails all $(words $(handoff_case_runs)) bad cases for their own reasons"
