# Elnath-RCU: synthesis, equivalence, sign-off and the physical flow

SHELL := /bin/bash
.DELETE_ON_ERROR:
.SUFFIXES:

# Outline: standard is Release 1.3's, compact the smaller derivative of
# Release 1.4. Each builds in a folder of its own and has its own sign-off
# configurations; the levels keep their designs and flow scripts.
OUTLINE ?= standard
ifeq ($(OUTLINE),standard)
BUILD := build
OUTLINE_SUFFIX :=
else ifeq ($(OUTLINE),compact)
BUILD := build/compact
OUTLINE_SUFFIX := _compact
else
$(error OUTLINE is standard or compact)
endif
LEVELS := rcu_channel elnath_rcu
SIGNOFF_CONFIG_rcu_channel := signoff/rcu_channel$(OUTLINE_SUFFIX).toml
SIGNOFF_CONFIG_elnath_rcu := signoff/elnath_rcu$(OUTLINE_SUFFIX).toml
SIGNOFF_OUT := $(BUILD)/signoff
PYTHON := python3
DESIGNS := designs

include tools/tools.mk
include flow/flow.mk
include scripts/checks.mk
include scripts/timing.mk
include scripts/power.mk
include scripts/antenna.mk
include scripts/density.mk
include scripts/gates.mk
include scripts/fold.mk
include scripts/metal_fix.mk
include scripts/saturation.mk
include scripts/repairs.mk

# hardened blocks that a level keeps as instances
BLACKBOXES_rcu_channel :=
BLACKBOXES_elnath_rcu := rcu_channel

# Early checks: the partition on its placed layout, the top on its
# synthesized netlist. The top's run times the partition by its abstract and
# its timing model at each corner, which the flow writes.
EARLY_INPUT_rcu_channel := $(BUILD)/rcu_channel/4_place.def
EARLY_NEEDS_rcu_channel := $(BUILD)/rcu_channel/4_place.odb
EARLY_INPUT_elnath_rcu := $(BUILD)/elnath_rcu/synth/elnath_rcu.v
EARLY_NEEDS_elnath_rcu := $(EARLY_INPUT_elnath_rcu) \
	$(addprefix $(BUILD)/rcu_channel/rcu_channel,.lef _slow.lib _typ.lib _fast.lib)
SIGNOFF_CORES := 4

.PHONY: all lock synth equiv lint bench early place FORCE
all: synth

# A stamp holds a hash of the content of its inputs and of the words given,
# and is rewritten only when that hash changes. Stages that depend on a
# stamp are therefore redone when their inputs change, not when their dates
# do. Each writer has a temporary file of its own, so that makes running side
# by side can share a stamp.
# $(call content_stamp,STAMP,FILES,WORDS)
content_stamp = mkdir -p $(dir $(1)) && \
	{ echo '$(3)'; sha256sum $(2); } | sha256sum > $(1).new.$$$$ && \
	if cmp -s $(1).new.$$$$ $(1); then rm $(1).new.$$$$; else mv $(1).new.$$$$ $(1); fi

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
	$(SIGNOFF) run $(SIGNOFF_CONFIG_$(1)) --only design,bench --out $(BUILD)/$(1)/bench

early-$(1): $(EARLY_NEEDS_$(1))
	$(SIGNOFF) run $(SIGNOFF_CONFIG_$(1)) --early $(EARLY_INPUT_$(1)) -j $(SIGNOFF_CORES) --out $(BUILD)/$(1)/early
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
	mkdir -p $(BUILD)
	printf '`verilator_config\nlint_off -file "%s/*"\n' '$(KIT)' > $@

lock:
	$(SIGNOFF) lock

synth: $(foreach level,$(LEVELS),synth-$(level))
equiv: $(foreach level,$(LEVELS),equiv-$(level))
lint: $(foreach level,$(LEVELS),lint-$(level))
bench: $(foreach level,$(LEVELS),bench-$(level))
early: $(foreach level,$(LEVELS),early-$(level))
place: $(foreach level,$(LEVELS),place-$(level))

# placed and scan-stitched partition against its RTL, in functional mode
$(BUILD)/rcu_channel/equiv_placed.pass: $(BUILD)/rcu_channel/4_place.odb $(BUILD)/rcu_channel/synth/rcu_channel.v \
		$(call EQUIV_PLACED_JOB,rcu_channel) $(EQUIV_PLACED_SCRIPT)
	rm -f $@
	SYNTH_REF='$(SYNTH_REF)' EQUIV='$(EQUIV)' EQUIV_THREADS=$(EQUIV_THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) \
	  $(EQUIV_PLACED_SCRIPT) rcu_channel $(BUILD)/rcu_channel/4_place.v $(BUILD)/rcu_channel/synth/run/hints \
	  $(BUILD)/rcu_channel/synth/sources.f $(BUILD)/rcu_channel/equiv_placed
	touch $@

.PHONY: equiv-placed-rcu_channel
equiv-placed-rcu_channel: $(BUILD)/rcu_channel/equiv_placed.pass

# Sign-off of both levels from their sources. Both levels are built to GDS
# first. The partition is then signed off and the top after it, since the
# top's LVS takes the partition from the partition's passing run. Beside them
# run the project's own checks that read only the layouts and netlists; the
# checks that read sign-off's netlists, parasitics and currents follow at
# the end. The sign-off runs start at once, beside the first checks, so that
# the checks cannot hold every job slot ahead of them. Release 1.2's
# metal-only fix on the 1.1 top is built and signed off by commit 2468cf0,
# not here (scripts/metal_fix.mk).
# A "+" joins checks that share build steps into one group, run in order.
# SIGNOFF_FLAGS can add --record. A failed check stops nothing else, and the
# target fails at the end if any did.
comma := ,
SIGNOFF_FLAGS ?=
SIGNOFF_LOG := $(BUILD)/signoff/signoff.txt
# The top's signal pins and supply taps must stay where the outline's
# release put them. The checks that each outline rebuilds its release's
# layouts exactly, and the proof of the Release 1.3 fold, judge the RTL of
# those releases: they run at commit a5ac4e3 and are no longer part of this
# target.
OWN_RELEASE_CHECKS := check-top-pins+check-top-pins-case+check-top-supply+check-top-supply-case
OWN_LAYOUT_CHECKS := check-timebase \
	check-scan-rcu_channel+check-scan-elnath_rcu+check-xprop+check-gating-rcu_channel+check-gating-elnath_rcu \
	check-final-floorplan-rcu_channel+check-final-floorplan-elnath_rcu+check-floorplan-cases \
	check-antenna-rcu_channel+check-antenna-elnath_rcu \
	check-density+check-density-cases density-deck prove-lanes prove-gates+prove-gates-cases \
	$(OWN_RELEASE_CHECKS) \
	check-saturation-rtl+check-saturation-netlist+check-saturation-cases check-repairs+check-repairs-before
OWN_SIGNOFF_CHECKS := check-flat-timing+check-clock-tree \
	check-power+check-power-peak+check-ir+check-current-rcu_channel+check-current-elnath_rcu+check-ir-cases+power-table+check-tap-currents+check-tap-currents-cases \
	handoff-checked

.PHONY: signoff signoff-levels signoff-rcu_channel signoff-elnath_rcu own-layout-checks \
	own-signoff-checks handoff \
	$(foreach level,$(LEVELS),check-final-floorplan-$(level))
signoff:
	@mkdir -p $(BUILD)/signoff; rm -f $(SIGNOFF_LOG); status=0; \
	$(MAKE) --no-print-directory final-rcu_channel views final-elnath_rcu || exit 1; \
	$(MAKE) --no-print-directory signoff-levels & levels=$$!; \
	$(MAKE) --no-print-directory --keep-going -j 2 own-layout-checks || status=1; \
	wait $$levels || status=1; \
	$(MAKE) --no-print-directory --keep-going -j 3 own-signoff-checks || status=1; \
	echo "own checks: $$(grep -c ' passed$$' $(SIGNOFF_LOG)) passed, $$(grep -c ' FAILED$$' $(SIGNOFF_LOG)) failed"; \
	cat $(SIGNOFF_LOG); exit $$status

signoff-levels: signoff-elnath_rcu

signoff-rcu_channel: final-rcu_channel views
	@mkdir -p $(BUILD)/signoff
	set -o pipefail; $(SIGNOFF) run $(SIGNOFF_CONFIG_rcu_channel) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/rcu_channel | tee $(BUILD)/signoff/rcu_channel.txt; status=$$?; \
	printf 'sign-off rcu_channel: %s\n' "$$(tail -1 $(BUILD)/signoff/rcu_channel.txt)" >> $(SIGNOFF_LOG); exit $$status

signoff-elnath_rcu: signoff-rcu_channel final-elnath_rcu
	set -o pipefail; $(SIGNOFF) run $(SIGNOFF_CONFIG_elnath_rcu) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) \
	  --out $(SIGNOFF_OUT)/elnath_rcu | tee $(BUILD)/signoff/elnath_rcu.txt; status=$$?; \
	printf 'sign-off elnath_rcu: %s\n' "$$(tail -1 $(BUILD)/signoff/elnath_rcu.txt)" >> $(SIGNOFF_LOG); exit $$status

own-layout-checks: $(addprefix own-,$(OWN_LAYOUT_CHECKS))
own-signoff-checks: $(addprefix own-,$(OWN_SIGNOFF_CHECKS))
own-%:
	@mkdir -p $(BUILD)/signoff; \
	if $(MAKE) --no-print-directory $(subst +, ,$*) > $(BUILD)/signoff/$*.log 2>&1; then \
	  echo "own check $(subst +,$(comma) ,$*) passed" | tee -a $(SIGNOFF_LOG); \
	else \
	  echo "own check $(subst +,$(comma) ,$*) FAILED" | tee -a $(SIGNOFF_LOG); tail -n 20 $(BUILD)/signoff/$*.log; exit 1; \
	fi

# utilization and channels of the final layout
$(foreach level,$(LEVELS),check-final-floorplan-$(level)): check-final-floorplan-%: final-%
	$(MAKE) --no-print-directory check-floorplan-$* CHECK_DEF=$(BUILD)/$*/final.def

include scripts/handoff.mk

# The views, their check and its bad cases in that order. As goals of one
# make they would run side by side under make signoff's job server, and the
# check's rules would race the build of the same files.
.PHONY: handoff-checked
handoff-checked:
	$(MAKE) --no-print-directory handoff
	$(MAKE) --no-print-directory check-views-cases

# Proof that the valid lanes of the hypothesis stage form a prefix while a
# channel runs (k-induction with SymbiYosys and z3; the cover task shows that
# the proof's traces reach all lanes). A stopped channel's history keeps the
# emissions that register accesses let in, from any number of timebase
# periods, and there the goal does not hold: the stopped task must fail on it,
# and stopped_cover must reach lane 4 with at most two of lanes 0 to 3, the
# case of the top's mutant 96, which the bench's frames run catches. sby exits
# with 2 on a failed proof and with another non-zero code when it is undecided.
# The proof's three tasks run side by side, as many solvers as PROVE_JOBS.
PROVE_JOBS ?= 3
FORMAL_LANES := tb/formal/lane_prefix.sby tb/formal/lane_prefix.sv tb/formal/lane_probe.sv \
	rtl/rcu_pkg.sv rtl/rcu_history.sv
.PHONY: prove-lanes
prove-lanes: $(BUILD)/formal/lane_prefix.pass
$(BUILD)/formal/lane_prefix.pass: $(FORMAL_LANES)
	@mkdir -p $(BUILD)/formal; rm -f $@
	sby -f -j $(PROVE_JOBS) --prefix $(BUILD)/formal/lane_prefix tb/formal/lane_prefix.sby prove cover stopped_cover \
	  > $(BUILD)/formal/lane_prefix.log 2>&1 || { tail -n 20 $(BUILD)/formal/lane_prefix.log; exit 1; }
	grep -h 'DONE' $(BUILD)/formal/lane_prefix_prove/logfile.txt $(BUILD)/formal/lane_prefix_cover/logfile.txt \
	  $(BUILD)/formal/lane_prefix_stopped_cover/logfile.txt
	sby -f -j 1 --prefix $(BUILD)/formal/lane_prefix tb/formal/lane_prefix.sby stopped \
	  > $(BUILD)/formal/lane_prefix_stopped.log 2>&1; \
	  test $$? -eq 2 || { tail -n 20 $(BUILD)/formal/lane_prefix_stopped.log; exit 1; }
	grep -h 'failed assertion lane_prefix.prefix' $(BUILD)/formal/lane_prefix_stopped/logfile.txt
	touch $@

# Continuous integration. Three steps run at a time, each on three threads
# (the lane proof's tasks on up to three solvers): sign-off's bench with its coverage and mutants at each
# level, the implementation steps of both outlines, the lane proof, the
# counter saturation test and the repair tests. The implementation steps share the build folder,
# so they run one after the other. A failed step skips only the steps that need it, and the run
# then fails. Each step logs to build/ci/STEP.log and prints its time.
CI := $(BUILD)/ci
CI_CORES := 3
CI_BENCH_CHECKS := lock,design,bench,coverage
CI_IMPLEMENTATION := lint check-timebase synth-rcu_channel place-rcu_channel check-floorplan-rcu_channel check-floorplan-cases \
	equiv-placed-rcu_channel early-rcu_channel equiv-rcu_channel synth-elnath_rcu equiv-elnath_rcu \
	abstract-rcu_channel early-elnath_rcu
CI_SIMULATION := $(foreach level,$(LEVELS),bench-$(level) mutants-$(level)) prove-lanes saturation repairs
# the compact outline's early checks, after the standard ones
CI_COMPACT := place-rcu_channel check-floorplan-rcu_channel early-rcu_channel abstract-rcu_channel early-elnath_rcu
CI_CHAIN := $(CI_IMPLEMENTATION) $(addprefix compact-,$(CI_COMPACT))

# $(call ci_step,NAME,COMMAND)
ci_step = +@mkdir -p $(CI); start=$$(date +%s); \
	{ $(2); } > $(CI)/$(1).log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ]; then \
	  printf 'ci: %-36s passed in %4d s\n' $(1) $$seconds | tee -a $(CI)/steps.txt; \
	else \
	  printf 'ci: %-36s FAILED in %4d s, log %s\n' $(1) $$seconds $(CI)/$(1).log | tee -a $(CI)/steps.txt; \
	  tail -n 40 $(CI)/$(1).log; exit $$status; \
	fi

# $(call ci_chain,STEPS): each step after the one before it
ci_chain = $(if $(word 2,$(1)),$(eval ci-$(word 2,$(1)): ci-$(word 1,$(1)))$(call ci_chain,$(wordlist 2,$(words $(1)),$(1))))

.PHONY: ci $(addprefix ci-,$(CI_CHAIN) $(CI_SIMULATION))

# The top's mutants take longest, so they come first.
ci:
	@rm -rf $(CI); mkdir -p $(CI); touch $(CI)/steps.txt; start=$$(date +%s); \
	$(MAKE) --no-print-directory --keep-going -j 3 \
	  ci-mutants-elnath_rcu ci-$(lastword $(CI_CHAIN)) ci-mutants-rcu_channel ci-prove-lanes ci-saturation ci-repairs; status=$$?; \
	passed=$$(grep -c ' passed ' $(CI)/steps.txt); failed=$$(grep -c ' FAILED ' $(CI)/steps.txt); \
	echo "ci: wall time $$(( $$(date +%s) - start )) s"; \
	echo "ci: $$passed passed, $$failed failed, $$(( $(words $(CI_CHAIN) $(CI_SIMULATION)) - passed - failed )) skipped"; \
	exit $$status

$(addprefix ci-,$(CI_IMPLEMENTATION)): ci-%:
	$(call ci_step,$*,$(MAKE) --no-print-directory SYNTH_THREADS=$(CI_CORES) EQUIV_THREADS=$(CI_CORES) \
	  FLOW_THREADS=$(CI_CORES) SIGNOFF_CORES=$(CI_CORES) $*)
$(addprefix ci-compact-,$(CI_COMPACT)): ci-compact-%:
	$(call ci_step,compact-$*,$(MAKE) --no-print-directory OUTLINE=compact SYNTH_THREADS=$(CI_CORES) \
	  EQUIV_THREADS=$(CI_CORES) FLOW_THREADS=$(CI_CORES) SIGNOFF_CORES=$(CI_CORES) $*)
$(call ci_chain,$(CI_CHAIN))

$(foreach level,$(LEVELS),ci-bench-$(level)): ci-bench-%:
	$(call ci_step,bench-$*,$(SIGNOFF) run signoff/$*.toml --only $(CI_BENCH_CHECKS) -j $(CI_CORES) --out $(CI)/$*/bench)

ci-prove-lanes:
	$(call ci_step,prove-lanes,$(MAKE) --no-print-directory prove-lanes)

$(foreach level,$(LEVELS),ci-mutants-$(level)): ci-mutants-%: ci-bench-%
	$(call ci_step,mutants-$*,$(SIGNOFF) run signoff/$*.toml --only mutants -j $(CI_CORES) --out $(CI)/$*/mutants)

# the repair tests on rtl/ and on the RTL before the repairs
ci-repairs:
	$(call ci_step,repairs,$(MAKE) --no-print-directory check-repairs check-repairs-before REPAIRS=$(CI)/repairs)

# The counter saturation test with its deposit hooks on the RTL
ci-saturation:
	$(call ci_step,saturation,$(MAKE) --no-print-directory check-saturation-rtl SATURATION=$(CI)/saturation)

FORCE:
