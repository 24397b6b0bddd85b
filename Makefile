# Elnath-RCU: synthesis, equivalence, sign-off and the physical flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
LEVELS := rcu_channel elnath_rcu
PYTHON := python3
DESIGNS := designs

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk

# hardened blocks that a level keeps as instances
BLACKBOXES_rcu_channel :=
BLACKBOXES_elnath_rcu := rcu_channel

# The top's early run times the partition by its abstract and its timing
# model at each corner, which the flow writes.
EARLY_VIEWS_elnath_rcu := $(addprefix $(BUILD)/rcu_channel/rcu_channel,.lef _slow.lib _typ.lib _fast.lib)

.PHONY: all ci lock synth equiv lint bench early place FORCE
all: synth

# A stamp holds a hash of the content of its inputs and of the words given,
# and is rewritten only when that hash changes. Stages that depend on a stamp
# are therefore redone when their inputs change, not when their dates do.
# $(call content_stamp,STAMP,FILES,WORDS)
content_stamp = mkdir -p $(dir $(1)) && \
	{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# RTL files of a level, as its design file lists them
design_files = $(if $(wildcard $(DESIGNS)/$(1).json),$(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGNS)/$(1).json),$(error $(DESIGNS)/$(1).json is missing))

# Synthesis runs in synth/run. The netlist is copied out only when its
# content differs, so an edit that leaves the gates alone stops here.
define level_rules
$(BUILD)/$(1)/synth/inputs.sha: FORCE
	@$$(call content_stamp,$$@,$(DESIGNS)/$(1).json $$(call design_files,$(1)) $(SYNTH_SCRIPT) constraints/$(1).sdc,$$(SYNTH_VERSION) $(SYNTH_THREADS) $(BLACKBOXES_$(1)))

$(BUILD)/$(1)/synth/run/$(1).v: $(BUILD)/$(1)/synth/inputs.sha
	rm -rf $(BUILD)/$(1)/synth/run
	mkdir -p $(BUILD)/$(1)/synth/run
	printf '%s\n' $$(call design_files,$(1)) > $(BUILD)/$(1)/synth/sources.f
	$(SYNTH) $(SYNTH_SCRIPT) $(1) $(BUILD)/$(1)/synth/run $(SYNTH_THREADS) \
	  $(BUILD)/$(1)/synth/sources.f constraints/$(1).sdc $(BLACKBOXES_$(1)) \
	  > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	$(SYNTH_LOG_CHECK) $(BUILD)/$(1)/synth/synth.log

$(BUILD)/$(1)/synth/$(1).v: $(BUILD)/$(1)/synth/run/$(1).v
	@cmp -s $$< $$@ || cp -v $$< $$@

$(BUILD)/$(1)/equiv.sha: FORCE
	@$$(call content_stamp,$$@,$(call EQUIV_JOB,$(1)) $(EQUIV_SCRIPT),$$(EQUIV_VERSION) $(EQUIV_THREADS) $(EQUIV_BUDGET_S))

$(BUILD)/$(1)/equiv.pass: $(BUILD)/$(1)/synth/$(1).v $(BUILD)/$(1)/equiv.sha
	rm -f $$@
	SYNTH_REF='$(SYNTH_REF)' EQUIV='$(EQUIV)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  $(EQUIV_SCRIPT) $(1) $(BUILD)/$(1)/synth/run $(BUILD)/$(1)/synth/sources.f $(BUILD)/$(1)/equiv $(BLACKBOXES_$(1))
	touch $$@

.PHONY: synth-$(1) equiv-$(1) lint-$(1) bench-$(1) early-$(1)
synth-$(1): $(BUILD)/$(1)/synth/$(1).v
equiv-$(1): $(BUILD)/$(1)/equiv.pass

lint-$(1): $(BUILD)/kit.vlt
	mkdir -p $(BUILD)/$(1)
	set -o pipefail; verilator --lint-only --timescale 1ns/1ps -Wno-SPECIFYIGN --top-module $(1) \
	  $(BUILD)/kit.vlt $$(LINT_MODELS) $$(call design_files,$(1)) 2>&1 | tee $(BUILD)/$(1)/lint.log

bench-$(1):
	$(SIGNOFF) run signoff/$(1).toml --only design,bench

early-$(1): $(BUILD)/$(1)/synth/$(1).v $(EARLY_VIEWS_$(1))
	$(SIGNOFF) run signoff/$(1).toml --early $$< --out $(BUILD)/$(1)/early
endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# Kit models of the cells and SRAMs that the RTL instantiates. Their own
# warnings are turned off, since only the RTL is judged.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
LINT_MODELS := $(addprefix -v ,$(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	$(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	$(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)

$(BUILD)/kit.vlt:
	printf '`verilator_config\nlint_off -file "%s/*"\n' '$(KIT)' > $@

lock:
	$(SIGNOFF) lock

synth: $(foreach level,$(LEVELS),synth-$(level))
equiv: $(foreach level,$(LEVELS),equiv-$(level))
lint: $(foreach level,$(LEVELS),lint-$(level))
bench: $(foreach level,$(LEVELS),bench-$(level))
early: $(foreach level,$(LEVELS),early-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# continuous integration: lock, design and bench, the partition through
# placement, and the proofs of both netlists
ci: lock lint bench synth equiv early place-rcu_channel

FORCE:
