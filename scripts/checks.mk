# Project checks that sign-off does not make: scan shift, unknown control
# outputs after reset and the clock gating share. Included from the root
# Makefile after tools/tools.mk, whose CHECK_SIM runs the simulations.

BUILD ?= build
CHECKS_BUILD := $(BUILD)/checks
CHECK_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
TCLSH ?= tclsh

# Final netlists; a stage's netlist can stand in on the command line, for
# example CHECK_NETLIST_rcu_channel=build/rcu_channel/4_place.v.
CHECK_NETLIST_rcu_channel ?= $(BUILD)/rcu_channel/final.v
CHECK_NETLIST_elnath_rcu ?= $(BUILD)/elnath_rcu/final.v
CHECK_CHAINS_rcu_channel ?= $(BUILD)/rcu_channel/scan_chains.txt
CHECK_CHAINS_elnath_rcu ?= $(BUILD)/elnath_rcu/scan_chains.txt

# design files whose RTL the RTL runs read
CHECK_DESIGN_rcu_channel ?= $(DESIGNS)/rcu_channel.json
CHECK_DESIGN_elnath_rcu ?= $(DESIGNS)/elnath_rcu.json
check_design_files = $(if $(wildcard $(CHECK_DESIGN_$(1))),$(shell $(PYTHON) -c \
	'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(CHECK_DESIGN_$(1))),\
	$(error $(CHECK_DESIGN_$(1)) is missing))

# kit models and Liberty of the cells and SRAMs
CHECK_MODELS := $(addprefix -v $(CHECK_KIT)/,sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v)
CHECK_LIBERTY := $(addprefix $(CHECK_KIT)/,sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib)
CLOCK_GATING_TARGET := 90

# Runs a simulation into a log and passes only on exit 0 with the pass line.
# $(call check_run,LOG,PASS_LINE,ARGUMENTS)
check_run = mkdir -p $(CHECKS_BUILD) && \
	{ test -n '$(strip $(CHECK_SIM))' || { echo "FAIL: CHECK_SIM is not set"; exit 1; }; \
	  $(CHECK_SIM) $(3) > $(1) 2>&1; status=$$?; \
	  grep -iv 'warning' $(1) | tail -40; \
	  if [ $$status -ne 0 ] || ! grep -qx '$(2)' $(1); then \
	    echo "FAIL: $(1) (exit $$status, no line '$(2)')"; exit 1; fi; }

.PHONY: checks check-scan-rcu_channel check-scan-elnath_rcu check-xprop \
	check-xprop-rcu_channel-rtl check-xprop-rcu_channel-netlist \
	check-xprop-elnath_rcu-rtl check-xprop-elnath_rcu-netlist \
	check-gating-rcu_channel check-gating-elnath_rcu
checks: check-scan-rcu_channel check-scan-elnath_rcu check-xprop check-gating-rcu_channel check-gating-elnath_rcu

# scan shift, chain lengths from the stitching listings
SCAN_BENCH := tests/scan/scan_shifter.sv

check-scan-rcu_channel: $(CHECK_NETLIST_rcu_channel) $(CHECK_CHAINS_rcu_channel) $(SCAN_BENCH) tests/scan/tb_scan_channel.sv
	lengths=$$($(TCLSH) scripts/scan_lengths.tcl $(CHECK_CHAINS_rcu_channel) $(CHECK_NETLIST_rcu_channel)) && \
	$(call check_run,$(CHECKS_BUILD)/scan_rcu_channel.log,SCAN PASS: 4 chains,\
	  $(CHECK_MODELS) $(CHECK_NETLIST_rcu_channel) $(SCAN_BENCH) tests/scan/tb_scan_channel.sv \
	  --top tb_scan_channel $$lengths)

check-scan-elnath_rcu: $(CHECK_NETLIST_elnath_rcu) $(CHECK_CHAINS_elnath_rcu) \
		$(CHECK_NETLIST_rcu_channel) $(CHECK_CHAINS_rcu_channel) $(SCAN_BENCH) tests/scan/tb_scan_top.sv
	lengths=$$($(TCLSH) scripts/scan_lengths.tcl $(CHECK_CHAINS_elnath_rcu) $(CHECK_NETLIST_elnath_rcu) \
	  $(CHECK_CHAINS_rcu_channel) $(CHECK_NETLIST_rcu_channel)) && \
	$(call check_run,$(CHECKS_BUILD)/scan_elnath_rcu.log,SCAN PASS: 20 chains,\
	  $(CHECK_MODELS) $(CHECK_NETLIST_rcu_channel) $(CHECK_NETLIST_elnath_rcu) $(SCAN_BENCH) \
	  tests/scan/tb_scan_top.sv --top tb_scan_top $$lengths)

# unknown control outputs after reset, on RTL and on the final netlists
check-xprop: check-xprop-rcu_channel-rtl check-xprop-rcu_channel-netlist \
	check-xprop-elnath_rcu-rtl check-xprop-elnath_rcu-netlist

check-xprop-rcu_channel-rtl: tests/xprop/tb_xprop_channel.sv
	$(call check_run,$(CHECKS_BUILD)/xprop_rcu_channel_rtl.log,XPROP PASS,\
	  $(CHECK_MODELS) $(call check_design_files,rcu_channel) $< --top tb_xprop_channel)

check-xprop-rcu_channel-netlist: tests/xprop/tb_xprop_channel.sv $(CHECK_NETLIST_rcu_channel)
	$(call check_run,$(CHECKS_BUILD)/xprop_rcu_channel_netlist.log,XPROP PASS,\
	  $(CHECK_MODELS) $(CHECK_NETLIST_rcu_channel) $< --top tb_xprop_channel)

check-xprop-elnath_rcu-rtl: tests/xprop/tb_xprop_top.sv
	$(call check_run,$(CHECKS_BUILD)/xprop_elnath_rcu_rtl.log,XPROP PASS,\
	  $(CHECK_MODELS) $(call check_design_files,elnath_rcu) $< --top tb_xprop_top)

check-xprop-elnath_rcu-netlist: tests/xprop/tb_xprop_top.sv $(CHECK_NETLIST_elnath_rcu) $(CHECK_NETLIST_rcu_channel)
	$(call check_run,$(CHECKS_BUILD)/xprop_elnath_rcu_netlist.log,XPROP PASS,\
	  $(CHECK_MODELS) $(CHECK_NETLIST_rcu_channel) $(CHECK_NETLIST_elnath_rcu) $< --top tb_xprop_top)

# Clock gating share. The target holds for the partition and the whole chip;
# the top's own flops are printed for information.
check-gating-rcu_channel: $(CHECK_NETLIST_rcu_channel) scripts/clock_gating.tcl
	mkdir -p $(CHECKS_BUILD)
	$(TCLSH) scripts/clock_gating.tcl -liberty '$(CHECK_LIBERTY)' -target $(CLOCK_GATING_TARGET) \
	  -partition $(CHECK_NETLIST_rcu_channel) -ungated $(CHECKS_BUILD)/ungated_rcu_channel.txt

check-gating-elnath_rcu: $(CHECK_NETLIST_elnath_rcu) $(CHECK_NETLIST_rcu_channel) scripts/clock_gating.tcl
	mkdir -p $(CHECKS_BUILD)
	$(TCLSH) scripts/clock_gating.tcl -liberty '$(CHECK_LIBERTY)' -target $(CLOCK_GATING_TARGET) \
	  -partition $(CHECK_NETLIST_rcu_channel) -top $(CHECK_NETLIST_elnath_rcu) \
	  -ungated $(CHECKS_BUILD)/ungated_elnath_rcu.txt

# Timebase and tb_zero across five timebase periods (11.5 million cycles),
# far longer than any run of the testbench.
TIMEBASE_BUILD := $(BUILD)/timebase
TIMEBASE_SOURCES := rtl/rcu_pkg.sv rtl/rcu_emitter.sv tests/timebase/tb_timebase.sv

.PHONY: check-timebase
check-timebase: $(TIMEBASE_SOURCES)
	mkdir -p $(TIMEBASE_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_timebase \
	  -Mdir $(TIMEBASE_BUILD)/obj $(TIMEBASE_SOURCES) > $(TIMEBASE_BUILD)/build.log 2>&1 \
	  || { tail -20 $(TIMEBASE_BUILD)/build.log; exit 1; }
	$(TIMEBASE_BUILD)/obj/Vtb_timebase > $(TIMEBASE_BUILD)/run.log 2>&1; status=$$?; \
	  grep -v '^\[' $(TIMEBASE_BUILD)/run.log | head -20; \
	  if [ $$status -ne 0 ] || ! grep -qx 'TIMEBASE PASS' $(TIMEBASE_BUILD)/run.log; then \
	    echo "FAIL: $(TIMEBASE_BUILD)/run.log"; exit 1; fi

# The floorplan check on bad spare clusters, cut from a copy of the
# partition's placed DEF. Each case must fail, and for the reason that it was
# made for, while the spare checks pass on the DEF as it is. Removing one
# cluster fails on distance only while the cluster pitch exceeds
# spare_max_distance.
FLOORPLAN_CASES := $(CHECKS_BUILD)/floorplan_cases
FLOORPLAN_CASES_DEF ?= $(FLOW_BUILD)/rcu_channel/4_place.def
FLOORPLAN_CASE_RUNS := no_spares cluster_removed cell_moved not_fixed wrong_master input_open output_used

# $(call floorplan_check,DEF,LOG)
floorplan_check = $(call flow_env,rcu_channel) CHECK_DEF=$(1) \
	$(OPENROAD) -exit -no_splash -threads 1 scripts/check_floorplan.tcl > $(2) 2>&1

.PHONY: check-floorplan-cases
check-floorplan-cases: $(FLOORPLAN_CASES_DEF) scripts/check_floorplan.tcl tests/cases/floorplan_spares_bad.py
	rm -rf $(FLOORPLAN_CASES)
	$(PYTHON) tests/cases/floorplan_spares_bad.py --def $(FLOORPLAN_CASES_DEF) --out $(FLOORPLAN_CASES)
	$(call floorplan_check,$(FLOORPLAN_CASES_DEF),$(FLOORPLAN_CASES)/good.log) || true
	grep -E '^(PASS|FAIL|NOTE) spare_' $(FLOORPLAN_CASES)/good.log
	grep -q '^PASS spare_clusters ' $(FLOORPLAN_CASES)/good.log && grep -q '^PASS spare_distance ' $(FLOORPLAN_CASES)/good.log \
	  || { echo "FAIL: the spare checks do not pass on $(FLOORPLAN_CASES_DEF)"; exit 1; }
	for case in $(FLOORPLAN_CASE_RUNS); do \
	  if $(call floorplan_check,$(FLOORPLAN_CASES)/$$case.def,$(FLOORPLAN_CASES)/$$case.log); then \
	    echo "FAIL: the floorplan check passed the $$case case"; exit 1; fi; \
	  grep '^FAIL spare_' $(FLOORPLAN_CASES)/$$case.log | grep -F -f $(FLOORPLAN_CASES)/$$case.expected \
	    > $(FLOORPLAN_CASES)/$$case.reason \
	    || { echo "FAIL: the $$case case failed for another reason"; grep -E '^FAIL|^Error' $(FLOORPLAN_CASES)/$$case.log; exit 1; }; \
	  echo "$$case: $$(cut -c1-160 $(FLOORPLAN_CASES)/$$case.reason)"; \
	done
	@echo "PASS: the floorplan check fails on every bad spare case"

# Own checks of the metal-only fix in $(METAL_FIX). Each runs in a make of
# its own that points the check's inputs at the fixed top and its outputs
# at $(FIX_CHECKS). BUILD stays as it is, because the flow's stamps hold its
# paths. The layouts of both levels are given as old (-o), so a check never
# rebuilds a layout or walks the flow's stamps, and a missing file fails it.
# The partition is the released one. The checks that read sign-off's
# netlist and parasitics take those of the fix's own run.
FIX_CHECKS ?= $(METAL_FIX)/checks
FIX_SIGNOFF ?= $(BUILD)/signoff/elnath_rcu_metal_fix
FIX_DESIGN ?= $(METAL_FIX_SOURCES)/designs/elnath_rcu.json
FIX_SPARES ?= $(METAL_FIX)/spares_used.txt
fix_layout = $(METAL_FIX)/elnath_rcu.$(1)

fix_make = $(MAKE) --no-print-directory $(foreach type,odb def v gds,-o $(call fix_layout,$(type)) \
	  $(foreach level,rcu_channel elnath_rcu,-o $(BUILD)/$(level)/final.$(type))) \
	CHECKS_BUILD=$(FIX_CHECKS) CHECK_NETLIST_elnath_rcu=$(call fix_layout,v) CHECK_DESIGN_elnath_rcu=$(FIX_DESIGN) \
	FLAT=$(FIX_CHECKS)/flat FLAT_SOURCE=signoff FLAT_SIGNOFF_elnath_rcu=$(FIX_SIGNOFF) \
	POWER_BUILD=$(FIX_CHECKS)/power POWER_NETLIST_elnath_rcu=$(call fix_layout,v) \
	POWER_DEF_elnath_rcu=$(call fix_layout,def) POWER_DESIGN=$(FIX_DESIGN) \
	HANDOFF=$(FIX_CHECKS)/handoff HANDOFF_LEVELS=elnath_rcu HANDOFF_RESULTS_elnath_rcu=$(METAL_FIX) \
	HANDOFF_STAGE_elnath_rcu=elnath_rcu

# Fix checks given to one make run one after the other, in the order given,
# because each is a make of its own and those of a group share files.
fix_chain = $(if $(word 2,$(1)),$(eval $(word 2,$(1)): | $(word 1,$(1)))$(call fix_chain,$(wordlist 2,$(words $(1)),$(1))))
$(call fix_chain,$(filter check-fix-% fix-%,$(MAKECMDGOALS)))

.PHONY: check-fix-scan check-fix-xprop check-fix-gating check-fix-floorplan check-fix-floorplan-cases \
	check-fix-flat-timing check-fix-clock-tree check-fix-power check-fix-power-peak check-fix-ir \
	check-fix-current check-fix-tap-currents fix-power-table check-fix-views

# scan shift, unknown outputs after reset (patched RTL and fixed netlist)
# and the gating share
check-fix-scan:
	+$(fix_make) check-scan-elnath_rcu
check-fix-xprop:
	+$(fix_make) check-xprop-elnath_rcu-rtl check-xprop-elnath_rcu-netlist
check-fix-gating:
	+$(fix_make) check-gating-elnath_rcu

# flat timing and the clock tree with the released partitions
check-fix-flat-timing:
	+$(fix_make) check-flat-timing
check-fix-clock-tree:
	+$(fix_make) check-clock-tree

# power, IR drop, current density and tap currents
check-fix-power:
	+$(fix_make) check-power
check-fix-power-peak:
	+$(fix_make) check-power-peak
check-fix-ir:
	+$(fix_make) check-ir
check-fix-current:
	+$(fix_make) check-current-rcu_channel check-current-elnath_rcu
check-fix-tap-currents:
	+$(fix_make) check-tap-currents
fix-power-table:
	+$(fix_make) power-table

# the top's hand-off views from the fixed database, and their check
check-fix-views:
	+$(fix_make) check-views

# The floorplan check of a fixed layout with the list of spare cells that the
# fix used. The used clusters are left out of the complete ones.
# $(call floorplan_check_used,DEF,LIST,LOG)
floorplan_check_used = $(call flow_env,elnath_rcu) CHECK_DEF=$(1) CHECK_SPARES_USED=$(2) \
	$(OPENROAD) -exit -no_splash -threads 1 scripts/check_floorplan.tcl > $(3) 2>&1

check-fix-floorplan:
	mkdir -p $(FIX_CHECKS)
	$(call floorplan_check_used,$(call fix_layout,def),$(FIX_SPARES),$(FIX_CHECKS)/floorplan.log); status=$$?; \
	  grep -E '^(PASS|FAIL|NOTE) |^floorplan check' $(FIX_CHECKS)/floorplan.log || tail -20 $(FIX_CHECKS)/floorplan.log; \
	  [ $$status -eq 0 ] && grep -qx 'floorplan check of elnath_rcu: passed' $(FIX_CHECKS)/floorplan.log

# Lists that do not match the fixed layout, and a copy of the layout with
# one more cluster rewired: each bad case must fail for the reason it was
# made for. The case with that cluster listed must pass the spare checks.
FIX_FLOORPLAN_CASES = $(FIX_CHECKS)/floorplan_cases

check-fix-floorplan-cases: tests/cases/spares_used_bad.py scripts/check_floorplan.tcl
	rm -rf $(FIX_FLOORPLAN_CASES)
	$(PYTHON) tests/cases/spares_used_bad.py --def $(call fix_layout,def) --used $(FIX_SPARES) --out $(FIX_FLOORPLAN_CASES)
	for folder in $(FIX_FLOORPLAN_CASES)/*; do \
	  case=$$(basename $$folder); layout=$(call fix_layout,def); \
	  if [ -f $$folder/elnath_rcu.def ]; then layout=$$folder/elnath_rcu.def; fi; \
	  $(call floorplan_check_used,$$layout,$$folder/spares_used.txt,$$folder/check.log); status=$$?; \
	  if [ ! -s $$folder/expected ]; then \
	    grep -q '^PASS spare_clusters ' $$folder/check.log && grep -q '^PASS spare_used ' $$folder/check.log \
	      && grep -q '^floorplan check of elnath_rcu: ' $$folder/check.log \
	      || { echo "FAIL: the spare checks do not pass the $$case case"; grep -E '^FAIL|^Error' $$folder/check.log; exit 1; }; \
	    echo "$$case: $$(grep '^PASS spare_used ' $$folder/check.log | cut -c1-160)"; \
	    continue; \
	  fi; \
	  if [ $$status -eq 0 ]; then echo "FAIL: the floorplan check passed the $$case case"; exit 1; fi; \
	  grep '^FAIL spare_' $$folder/check.log | grep -F -f $$folder/expected > $$folder/reason \
	    || { echo "FAIL: the $$case case failed for another reason"; grep -E '^FAIL|^Error' $$folder/check.log; exit 1; }; \
	  echo "$$case: $$(cut -c1-160 $$folder/reason)"; \
	done
	@echo "PASS: the floorplan check fails on every list that does not match the layout"
