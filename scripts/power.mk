# Power of the final netlists, and current density and IR drop of the supply
# grid. Included by the root Makefile; the simulator's command is POWER_SIM
# from tools/tools.mk.

POWER_BUILD ?= $(BUILD)/power
POWER_PYTHON ?= python3
POWER_OPENROAD ?= openroad
POWER_STA ?= sta
POWER_YOSYS ?= yosys
POWER_PERIOD_NS := 7.27
# Stage whose layout and netlist are the final ones, and where the levels
# are. POWER_NETLIST_LEVEL, POWER_DEF_LEVEL and POWER_TAPS can name others,
# such as a metal-only fix's.
POWER_FINAL ?= final
POWER_LAYOUTS ?= $(BUILD)
POWER_LEVELS := rcu_channel elnath_rcu
POWER_NETLIST_rcu_channel ?= $(POWER_LAYOUTS)/rcu_channel/$(POWER_FINAL).v
POWER_NETLIST_elnath_rcu ?= $(POWER_LAYOUTS)/elnath_rcu/$(POWER_FINAL).v
POWER_DEF_rcu_channel ?= $(POWER_LAYOUTS)/rcu_channel/$(POWER_FINAL).def
POWER_DEF_elnath_rcu ?= $(POWER_LAYOUTS)/elnath_rcu/$(POWER_FINAL).def
POWER_TAPS ?= $(POWER_LAYOUTS)/elnath_rcu/supply_taps.txt
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_TECH_LEF := $(POWER_PLATFORM)/lef/sg13g2_tech.lef
POWER_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
POWER_CELL_LIB := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIBS := $(addprefix $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_,2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	1P_256x64_c2_bm_bist_typ_1p20V_25C.lib)

POWER_LEFS_rcu_channel := $(POWER_TECH_LEF) $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(POWER_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
POWER_LEFS_elnath_rcu := $(POWER_TECH_LEF) $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(POWER_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $(POWER_LAYOUTS)/rcu_channel/rcu_channel.lef

POWER_WINDOWS := full_load clear sweep idle one_channel
POWER_CHANNELS := u_chan0 u_chan1 u_chan2 u_chan3

.PHONY: power check-power check-power-peak power-recheck check-ir $(addprefix check-current-,rcu_channel elnath_rcu)
power: $(POWER_BUILD)/power.rpt $(POWER_BUILD)/power_peak.rpt

# Netlists without fill cells. Nets that share their name with an instance
# are renamed, for the simulator and the power tools alike. Then the
# parasitics of the routed layouts.
define power_level_rules
$(POWER_BUILD)/$(1)/sim.v: $(POWER_NETLIST_$(1)) scripts/power_netlist.py
	mkdir -p $$(dir $$@)
	$(POWER_PYTHON) scripts/power_netlist.py $$< $$@ $(POWER_BUILD)/$(1)/renamed.txt

$(POWER_BUILD)/$(1)/typ.spef: $(POWER_DEF_$(1)) scripts/power_extract.tcl
	mkdir -p $$(dir $$@)
	POWER_LEFS="$(POWER_LEFS_$(1))" POWER_DEF=$$< POWER_RCX_RULES=$(POWER_RCX_RULES) POWER_SPEF=$$@ \
	  $(POWER_OPENROAD) -exit -no_splash -threads 1 -log $(POWER_BUILD)/$(1)/extract.log scripts/power_extract.tcl
	grep -q 'RCX-0443' $(POWER_BUILD)/$(1)/extract.log
endef
$(foreach level,$(POWER_LEVELS),$(eval $(call power_level_rules,$(level))))

.PRECIOUS: $(POWER_BUILD)/%/typ.spef
$(POWER_BUILD)/%/sim.spef: $(POWER_BUILD)/%/typ.spef $(POWER_BUILD)/%/sim.v scripts/power_spef.py
	$(POWER_PYTHON) scripts/power_spef.py $< $(POWER_BUILD)/$*/renamed.txt $@

# cell models from the typical Liberty; the clock gate's state table needs its own
$(POWER_BUILD)/cells.v: $(POWER_CELL_LIB)
	mkdir -p $(dir $@)
	TMPDIR=/tmp $(POWER_YOSYS) -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

# The testbench as a design file lists it, with the plusargs that the file
# gives every one of its runs (a fixed layout's metal revision, say). The
# run script passes only its own, so a wrapper adds those.
POWER_DESIGN ?= $(DESIGNS)/elnath_rcu.json
POWER_BENCH_FILES = $(shell $(POWER_PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
	$(POWER_DESIGN))
POWER_PLUSARGS ?= $(shell $(POWER_PYTHON) -c 'import json, sys; \
	runs = [set(run.split()) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]; \
	print(" ".join(sorted(word for word in set.intersection(*runs) if not word.startswith("+test=")) if runs else ""))' \
	$(POWER_DESIGN))
POWER_SIM_FILES = $(POWER_BUILD)/cells.v tests/power/sg13g2_slgcp_1.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(POWER_BUILD)/rcu_channel/sim.v $(POWER_BUILD)/elnath_rcu/sim.v \
	$(POWER_BENCH_FILES) tests/power/power_dump.sv

$(POWER_BUILD)/sim/bench: $(POWER_SIM_FILES)
	rm -rf $(POWER_BUILD)/sim/obj
	mkdir -p $(POWER_BUILD)/sim
	$(POWER_SIM) --Mdir $(POWER_BUILD)/sim/obj -o bench $(POWER_SIM_FILES) > $(POWER_BUILD)/sim/build.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/sim/build.log; exit 1; }
	cp $(POWER_BUILD)/sim/obj/bench $@

$(POWER_BUILD)/sim/run: $(POWER_BUILD)/sim/bench $(POWER_DESIGN)
	printf '#!/bin/sh\nexec %s "$$@" %s\n' $(abspath $<) '$(POWER_PLUSARGS)' > $@
	chmod +x $@
	cat $@

# activity of each run's windows
POWER_CONVERTER_ARGS = --scope tb_elnath_rcu.dut --instances $(POWER_CHANNELS) --hierarchical rcu_channel \
	--netlist =$(POWER_BUILD)/elnath_rcu/sim.v $(foreach channel,$(POWER_CHANNELS),$(channel)=$(POWER_BUILD)/rcu_channel/sim.v)

$(POWER_BUILD)/saif/%.windows: $(POWER_BUILD)/sim/run scripts/power_run.py scripts/vcd_window.py
	$(POWER_PYTHON) scripts/power_run.py --bench $(POWER_BUILD)/sim/run --run $* --period-ns $(POWER_PERIOD_NS) \
	  --out $(POWER_BUILD)/saif --converter scripts/vcd_window.py --converter-args $(POWER_CONVERTER_ARGS)

$(POWER_BUILD)/saif/full_load.saif $(POWER_BUILD)/saif/clear.saif $(POWER_BUILD)/saif/sweep.saif: $(POWER_BUILD)/saif/workload.windows
$(POWER_BUILD)/saif/idle.saif: $(POWER_BUILD)/saif/idle.windows
$(POWER_BUILD)/saif/one_channel.saif: $(POWER_BUILD)/saif/one_channel.windows

# power of each window at the typical corner with the extracted parasitics
$(POWER_BUILD)/report/%.power: $(POWER_BUILD)/saif/%.saif scripts/power_report.tcl \
		$(POWER_BUILD)/elnath_rcu/sim.spef $(POWER_BUILD)/rcu_channel/sim.spef
	mkdir -p $(dir $@)
	POWER_TOP_NETLIST=$(POWER_BUILD)/elnath_rcu/sim.v POWER_PARTITION_NETLIST=$(POWER_BUILD)/rcu_channel/sim.v \
	  POWER_TOP_SPEF=$(POWER_BUILD)/elnath_rcu/sim.spef POWER_PARTITION_SPEF=$(POWER_BUILD)/rcu_channel/sim.spef \
	  POWER_SDC=constraints/elnath_rcu.sdc POWER_SCOPE=tb_elnath_rcu/dut POWER_SAIF=$< \
	  $(POWER_STA) -no_splash -threads 1 -exit scripts/power_report.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	mv $@.log $@

# The checks always run again, so a verdict is never an old report's.
$(POWER_BUILD)/power.rpt $(POWER_BUILD)/power_peak.rpt: \
		$(foreach window,$(POWER_WINDOWS),$(POWER_BUILD)/report/$(window).power) scripts/check_power.py power-recheck
	$(POWER_PYTHON) scripts/check_power.py --checks $(if $(findstring peak,$@),peak,targets) \
	  --sram-libs $(POWER_SRAM_LIBS) --reports $(POWER_BUILD)/report --out $@

check-power: $(POWER_BUILD)/power.rpt
check-power-peak: $(POWER_BUILD)/power_peak.rpt
power-recheck:

# Grid analysis at the power of every instance in the full-load, one-channel
# and idle windows, with the SRAM access energy added. The supply enters at
# the partition's TopMetal1 pins and at the top's TopMetal2 taps, which must
# stand where the sign-off configuration puts its sources.
IR_WINDOWS := full_load one_channel idle
IR_LEVELS := rcu_channel elnath_rcu
IR_NETS := VDD VSS
IR_VOLTS := 1.2
IR_SCALE := 1.25
IR_TOTAL_PCT := 2.0
IR_BUDGET_rcu_channel := 0.6
IR_BUDGET_elnath_rcu := 1.0
CURRENT_SHARE := 0.70
# regions by which the current check gives each layer's worst
CURRENT_REGIONS_rcu_channel = --macro-lef $(filter %bist.lef,$(POWER_LEFS_rcu_channel)) --regions column
CURRENT_REGIONS_elnath_rcu = --macro-lef $(filter-out $(POWER_TECH_LEF) %stdcell.lef,$(POWER_LEFS_elnath_rcu)) \
	--regions spine --partition rcu_channel
IR_DEF = $(POWER_DEF_$(1))

.PRECIOUS: $(POWER_BUILD)/ir/%.instances $(POWER_BUILD)/ir/%.report
$(POWER_BUILD)/ir/%.instances $(POWER_BUILD)/ir/%.report: $(POWER_BUILD)/saif/%.saif scripts/ir_instances.tcl \
		scripts/power_report.tcl $(POWER_BUILD)/elnath_rcu/sim.spef $(POWER_BUILD)/rcu_channel/sim.spef
	mkdir -p $(dir $@)
	POWER_TOP_NETLIST=$(POWER_BUILD)/elnath_rcu/sim.v POWER_PARTITION_NETLIST=$(POWER_BUILD)/rcu_channel/sim.v \
	  POWER_TOP_SPEF=$(POWER_BUILD)/elnath_rcu/sim.spef POWER_PARTITION_SPEF=$(POWER_BUILD)/rcu_channel/sim.spef \
	  POWER_SDC=constraints/elnath_rcu.sdc POWER_SCOPE=tb_elnath_rcu/dut POWER_SAIF=$< \
	  POWER_INSTANCES=$(POWER_BUILD)/ir/$*.instances.new \
	  $(POWER_STA) -no_splash -threads 1 -exit scripts/ir_instances.tcl > $(POWER_BUILD)/ir/$*.report.new 2>&1 \
	  || { tail -20 $(POWER_BUILD)/ir/$*.report.new; exit 1; }
	grep -qx 'INSTANCES WRITTEN' $(POWER_BUILD)/ir/$*.report.new
	mv $(POWER_BUILD)/ir/$*.instances.new $(POWER_BUILD)/ir/$*.instances
	mv $(POWER_BUILD)/ir/$*.report.new $(POWER_BUILD)/ir/$*.report

$(POWER_BUILD)/ir/%/rcu_channel.map $(POWER_BUILD)/ir/%/elnath_rcu.map: \
		$(POWER_BUILD)/ir/%.instances $(POWER_BUILD)/ir/%.report scripts/ir_maps.py scripts/check_power.py
	mkdir -p $(dir $@)
	$(POWER_PYTHON) scripts/ir_maps.py --instances $(POWER_BUILD)/ir/$*.instances --report $(POWER_BUILD)/ir/$*.report \
	  --sram-libs $(POWER_SRAM_LIBS) --channels $(POWER_CHANNELS) \
	  --partition $(POWER_BUILD)/ir/$*/rcu_channel.map --top $(POWER_BUILD)/ir/$*/elnath_rcu.map

$(POWER_BUILD)/ir/supply_taps_%.txt: $(POWER_TAPS)
	mkdir -p $(dir $@)
	awk '$$1 == "$*" { print $$3, $$4, $$5 }' $< > $@

IR_SOURCES_rcu_channel =
IR_SOURCES_elnath_rcu = $(POWER_BUILD)/ir/supply_taps_$(1).txt

# $(call ir_grid_rule,WINDOW,LEVEL,NET)
define ir_grid_rule
$(POWER_BUILD)/ir/$(1)/$(2)/$(3).log: $(POWER_BUILD)/ir/$(1)/$(2).map $(call IR_DEF,$(2)) scripts/ir_grid.tcl \
		$(call IR_SOURCES_$(2),$(3))
	mkdir -p $$(dir $$@)
	IR_LEFS="$(POWER_LEFS_$(2))" IR_DEF=$(call IR_DEF,$(2)) IR_MAP=$$< IR_NET=$(3) IR_VOLTS=$(IR_VOLTS) IR_OUT=$$(dir $$@) \
	  IR_SOURCES=$(call IR_SOURCES_$(2),$(3)) \
	  $(POWER_OPENROAD) -no_splash -no_init -threads 1 -exit scripts/ir_grid.tcl > $$@.new 2>&1 \
	  || { tail -20 $$@.new; exit 1; }
	grep -qx 'IR FINISHED' $$@.new
	mv $$@.new $$@
endef
$(foreach window,$(IR_WINDOWS),$(foreach level,$(IR_LEVELS),$(foreach net,$(IR_NETS),\
	$(eval $(call ir_grid_rule,$(window),$(level),$(net))))))

ir_logs = $(foreach net,$(IR_NETS),$(POWER_BUILD)/ir/$(1)/$(2)/$(net).log)

# supply current density of one level, at 1.25 times full-load current
$(addprefix check-current-,rcu_channel elnath_rcu): check-current-%: $(call ir_logs,full_load,%)
	$(POWER_PYTHON) scripts/check_current.py --currents $(POWER_BUILD)/ir/full_load/$* --nets $(IR_NETS) \
	  --def $(call IR_DEF,$*) --tech-lef $(POWER_TECH_LEF) --scale $(IR_SCALE) --share $(CURRENT_SHARE) \
	  $(CURRENT_REGIONS_$*) --out $(POWER_BUILD)/current_$*.rpt

# static IR drop of both levels together, at 1.25 times full-load power
check-ir: $(foreach level,$(IR_LEVELS),$(call ir_logs,full_load,$(level)))
	$(POWER_PYTHON) scripts/check_ir.py --supply $(IR_VOLTS) --scale $(IR_SCALE) --total-pct $(IR_TOTAL_PCT) --nets $(IR_NETS) \
	  $(foreach level,$(IR_LEVELS),--level $(level) $(POWER_BUILD)/ir/full_load/$(level) $(IR_BUDGET_$(level))) \
	  --out $(POWER_BUILD)/ir.rpt

# power and IR drop by workload, for the documents
.PHONY: power-table
power-table: $(foreach window,$(IR_WINDOWS),$(foreach level,$(IR_LEVELS),$(call ir_logs,$(window),$(level)))) \
		scripts/ir_table.py
	$(foreach level,$(IR_LEVELS),$(POWER_PYTHON) scripts/check_current.py --currents $(POWER_BUILD)/ir/full_load/$(level) \
	  --nets $(IR_NETS) --def $(call IR_DEF,$(level)) --tech-lef $(POWER_TECH_LEF) --scale $(IR_SCALE) \
	  --share $(CURRENT_SHARE) $(CURRENT_REGIONS_$(level)) --out $(POWER_BUILD)/current_$(level).rpt > /dev/null; \
	  grep -qE '^CURRENT (PASS|FAIL)$$' $(POWER_BUILD)/current_$(level).rpt || exit 1;)
	$(POWER_PYTHON) scripts/ir_table.py --ir $(POWER_BUILD)/ir --windows $(IR_WINDOWS) --channels $(POWER_CHANNELS) \
	  --sram-libs $(POWER_SRAM_LIBS) --nets $(IR_NETS) --supply $(IR_VOLTS) --scale $(IR_SCALE) \
	  --total-pct $(IR_TOTAL_PCT) --share $(CURRENT_SHARE) \
	  $(foreach level,$(IR_LEVELS),--current $(level) $(POWER_BUILD)/current_$(level).rpt) \
	  --out $(POWER_BUILD)/power_table.rst

# The grid checks on bad maps: without the SRAM energy they must read lower,
# at twice the load the current check and at six times the IR check must
# fail, and a channel left out must stop the analysis.
IR_CASES := $(POWER_BUILD)/ir_cases
IR_CASE_RUNS := no_sram doubled sixfold

# $(call ir_case_grid,CASE,LEVEL,NET)
ir_case_grid = IR_LEFS="$(POWER_LEFS_$(2))" IR_DEF=$(call IR_DEF,$(2)) IR_MAP=$(IR_CASES)/$(1)/$(2).map IR_NET=$(3) \
	IR_VOLTS=$(IR_VOLTS) IR_OUT=$(IR_CASES)/$(1)/$(2)/ $(POWER_OPENROAD) -no_splash -no_init -threads 1 -exit \
	scripts/ir_grid.tcl > $(IR_CASES)/$(1)/$(2)/$(3).log 2>&1

.PHONY: check-ir-cases
check-ir-cases: $(foreach level,$(IR_LEVELS),$(POWER_BUILD)/ir/full_load/$(level).map $(call ir_logs,full_load,$(level))) \
		tests/cases/ir_bad_maps.py
	rm -rf $(IR_CASES)
	$(POWER_PYTHON) tests/cases/ir_bad_maps.py --maps $(POWER_BUILD)/ir/full_load --instances $(POWER_BUILD)/ir/full_load.instances \
	  --report $(POWER_BUILD)/ir/full_load.report --sram-libs $(POWER_SRAM_LIBS) --channels $(POWER_CHANNELS) --out $(IR_CASES)
	$(foreach case,$(IR_CASE_RUNS),$(foreach level,$(IR_LEVELS),mkdir -p $(IR_CASES)/$(case)/$(level); \
	  $(foreach net,$(IR_NETS),( $(call ir_case_grid,$(case),$(level),$(net)) ) &)) wait;)
	mkdir -p $(IR_CASES)/missing/elnath_rcu
	if $(call ir_case_grid,missing,elnath_rcu,VDD); then echo "FAIL: a map without u_chan0 was analysed"; exit 1; fi
	grep 'gives no power for' $(IR_CASES)/missing/elnath_rcu/VDD.log
	$(POWER_PYTHON) scripts/check_ir.py --supply $(IR_VOLTS) --scale $(IR_SCALE) --total-pct $(IR_TOTAL_PCT) --nets $(IR_NETS) \
	  $(foreach level,$(IR_LEVELS),--level $(level) $(POWER_BUILD)/ir/full_load/$(level) $(IR_BUDGET_$(level))) \
	  --out $(IR_CASES)/good_ir.rpt > /dev/null
	for case in $(IR_CASE_RUNS); do \
	  $(POWER_PYTHON) scripts/check_ir.py --supply $(IR_VOLTS) --scale $(IR_SCALE) --total-pct $(IR_TOTAL_PCT) --nets $(IR_NETS) \
	    $(foreach level,$(IR_LEVELS),--level $(level) $(IR_CASES)/$$case/$(level) $(IR_BUDGET_$(level))) \
	    --out $(IR_CASES)/$${case}_ir.rpt > /dev/null; echo "$$? $$case ir" >> $(IR_CASES)/verdicts; \
	  $(POWER_PYTHON) scripts/check_current.py --currents $(IR_CASES)/$$case/elnath_rcu --nets $(IR_NETS) \
	    --def $(call IR_DEF,elnath_rcu) --tech-lef $(POWER_TECH_LEF) --scale $(IR_SCALE) --share $(CURRENT_SHARE) \
	    $(CURRENT_REGIONS_elnath_rcu) --out $(IR_CASES)/$${case}_current.rpt > /dev/null; echo "$$? $$case current" >> $(IR_CASES)/verdicts; \
	done
	cat $(IR_CASES)/verdicts
	if $(POWER_PYTHON) scripts/check_ir.py --supply $(IR_VOLTS) --scale $(IR_SCALE) --total-pct $(IR_TOTAL_PCT) --nets $(IR_NETS) \
	    --level elnath_rcu $(IR_CASES)/missing/elnath_rcu 1.0 --out $(IR_CASES)/missing_ir.rpt; then \
	  echo "FAIL: the IR check passed without a grid result"; exit 1; fi
	grep -qx '1 doubled current' $(IR_CASES)/verdicts
	grep -qx '1 sixfold ir' $(IR_CASES)/verdicts
	grep -qx '0 no_sram ir' $(IR_CASES)/verdicts
	$(POWER_PYTHON) -c 'import re, sys; \
	  sums = [[float(value) for value in re.findall(r"^V\S+\s+\S+\s+\S+\s+(\S+)", open(path).read(), re.M)] for path in sys.argv[1:]]; \
	  print("summed drop at 1.25 x, good and without the SRAM energy:", *sums); \
	  sys.exit(0 if len(sums[0]) == 2 and all(low < high for low, high in zip(sums[1], sums[0])) else 1)' \
	  $(IR_CASES)/good_ir.rpt $(IR_CASES)/no_sram_ir.rpt
	@echo "PASS: the grid checks fail on the bad maps"

# Current of each supply tap of the top at full load, with its table for the
# integration notes. The taps of a rail must carry the analysis's mapped
# power over the supply to 0.1%. The solver writes each segment current to
# four digits, which can move a sum by 0.05% at most.
TAP_TOLERANCE_PCT := 0.1
TAP_OUT ?= $(POWER_BUILD)
TAP_ANALYSIS := $(POWER_BUILD)/ir/full_load/elnath_rcu

# $(call tap_currents,TAPS,ANALYSIS,REPORT_STEM)
tap_currents = $(POWER_PYTHON) scripts/tap_currents.py --taps $(1) --def $(call IR_DEF,elnath_rcu) --analysis $(2) \
	--nets $(IR_NETS) --supply $(IR_VOLTS) --tolerance-pct $(TAP_TOLERANCE_PCT) --report $(3).rpt --table $(3).rst

.PHONY: check-tap-currents check-tap-currents-cases
check-tap-currents: $(call ir_logs,full_load,elnath_rcu) scripts/tap_currents.py
	$(call tap_currents,$(POWER_TAPS),$(TAP_ANALYSIS),$(TAP_OUT)/tap_currents)

# Every bad case must fail, and for the reason that it was made for.
TAP_CASES = $(TAP_OUT)/tap_cases
TAP_CASE_RUNS := halved low moved silent unparsed missing unfinished

check-tap-currents-cases: $(call ir_logs,full_load,elnath_rcu) scripts/tap_currents.py tests/cases/tap_currents_bad.py
	rm -rf $(TAP_CASES)
	$(POWER_PYTHON) tests/cases/tap_currents_bad.py --taps $(POWER_TAPS) \
	  --analysis $(TAP_ANALYSIS) --nets $(IR_NETS) --out $(TAP_CASES)
	$(call tap_currents,$(POWER_TAPS),$(TAP_ANALYSIS),$(TAP_CASES)/good) > /dev/null
	for case in $(TAP_CASE_RUNS); do \
	  if $(call tap_currents,$(TAP_CASES)/$$case/taps.txt,$(TAP_CASES)/$$case,$(TAP_CASES)/$$case/tap_currents) \
	      > $(TAP_CASES)/$$case/run.log 2>&1; then \
	    echo "FAIL: the tap current check passed the $$case case"; exit 1; fi; \
	  grep -F -f $(TAP_CASES)/$$case/expected $(TAP_CASES)/$$case/run.log > $(TAP_CASES)/$$case/reason \
	    || { echo "FAIL: the $$case case failed for another reason"; tail -3 $(TAP_CASES)/$$case/run.log; exit 1; }; \
	  echo "$$case: $$(tail -1 $(TAP_CASES)/$$case/reason)"; \
	done
	@echo "PASS: the tap current check fails on every bad case"
