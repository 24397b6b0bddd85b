# Power of the final netlists, and current density and IR drop of the supply
# grid. Included by the root Makefile; the simulator's command is POWER_SIM
# from tools/tools.mk.

POWER_BUILD ?= build/power
POWER_PYTHON ?= python3
POWER_OPENROAD ?= openroad
POWER_STA ?= sta
POWER_YOSYS ?= yosys
POWER_PERIOD_NS := 7.27
POWER_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
POWER_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
POWER_TECH_LEF := $(POWER_PLATFORM)/lef/sg13g2_tech.lef
POWER_RCX_RULES := $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
POWER_CELL_LIB := $(POWER_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_SRAM_LIBS := $(addprefix $(POWER_KIT)/sg13g2_sram/lib/RM_IHPSG13_,2P_256x32_c2_bm_bist_typ_1p20V_25C.lib \
	1P_256x64_c2_bm_bist_typ_1p20V_25C.lib)

# sign-off output whose ir/NET.current.csv and logs the grid checks read
POWER_SIGNOFF_rcu_channel ?= build/signoff/rcu_channel
POWER_SIGNOFF_elnath_rcu ?= build/signoff/elnath_rcu

POWER_LEFS_rcu_channel := $(POWER_TECH_LEF) $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(POWER_KIT)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
POWER_LEFS_elnath_rcu := $(POWER_TECH_LEF) $(POWER_PLATFORM)/lef/sg13g2_stdcell.lef \
	$(POWER_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef build/rcu_channel/rcu_channel.lef

POWER_WINDOWS := full_load clear sweep idle one_channel
POWER_CHANNELS := u_chan0 u_chan1 u_chan2 u_chan3

.PHONY: power check-power check-power-peak power-recheck check-ir $(addprefix check-current-,rcu_channel elnath_rcu)
power: $(POWER_BUILD)/power.rpt $(POWER_BUILD)/power_peak.rpt

# Netlists without fill cells. Nets that share their name with an instance
# are renamed, for the simulator and the power tools alike.
$(POWER_BUILD)/%/sim.v: build/%/6_route.v scripts/power_netlist.py
	mkdir -p $(dir $@)
	$(POWER_PYTHON) scripts/power_netlist.py $< $@ $(POWER_BUILD)/$*/renamed.txt

# parasitics of the routed layouts
$(POWER_BUILD)/%/typ.spef: build/%/6_route.def scripts/power_extract.tcl
	mkdir -p $(dir $@)
	POWER_LEFS="$(POWER_LEFS_$*)" POWER_DEF=$< POWER_RCX_RULES=$(POWER_RCX_RULES) POWER_SPEF=$@ \
	  $(POWER_OPENROAD) -exit -no_splash -threads 1 -log $(POWER_BUILD)/$*/extract.log scripts/power_extract.tcl
	grep -q 'RCX-0443' $(POWER_BUILD)/$*/extract.log

.PRECIOUS: $(POWER_BUILD)/%/typ.spef
$(POWER_BUILD)/%/sim.spef: $(POWER_BUILD)/%/typ.spef $(POWER_BUILD)/%/sim.v scripts/power_spef.py
	$(POWER_PYTHON) scripts/power_spef.py $< $(POWER_BUILD)/$*/renamed.txt $@

# cell models from the typical Liberty; the clock gate's state table needs its own
$(POWER_BUILD)/cells.v: $(POWER_CELL_LIB)
	mkdir -p $(dir $@)
	TMPDIR=/tmp $(POWER_YOSYS) -q -p 'read_liberty -ignore_miss_func $<; write_verilog -noattr $@'

POWER_SIM_FILES = $(POWER_BUILD)/cells.v tests/power/sg13g2_slgcp_1.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(POWER_KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(POWER_BUILD)/rcu_channel/sim.v $(POWER_BUILD)/elnath_rcu/sim.v \
	$(shell $(POWER_PYTHON) -c 'import json; print(" ".join(json.load(open("designs/elnath_rcu.json"))["bench"]["files"]))') \
	tests/power/power_dump.sv

$(POWER_BUILD)/sim/bench: $(POWER_SIM_FILES)
	rm -rf $(POWER_BUILD)/sim/obj
	mkdir -p $(POWER_BUILD)/sim
	$(POWER_SIM) --Mdir $(POWER_BUILD)/sim/obj -o bench $(POWER_SIM_FILES) > $(POWER_BUILD)/sim/build.log 2>&1 \
	  || { tail -20 $(POWER_BUILD)/sim/build.log; exit 1; }
	cp $(POWER_BUILD)/sim/obj/bench $@

# activity of each run's windows
POWER_CONVERTER_ARGS = --scope tb_elnath_rcu.dut --instances $(POWER_CHANNELS) --hierarchical rcu_channel \
	--netlist =$(POWER_BUILD)/elnath_rcu/sim.v $(foreach channel,$(POWER_CHANNELS),$(channel)=$(POWER_BUILD)/rcu_channel/sim.v)

$(POWER_BUILD)/saif/%.windows: $(POWER_BUILD)/sim/bench scripts/power_run.py scripts/vcd_window.py
	$(POWER_PYTHON) scripts/power_run.py --bench $(POWER_BUILD)/sim/bench --run $* --period-ns $(POWER_PERIOD_NS) \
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

# supply current density of one level, at 1.25 times full-load current
$(addprefix check-current-,rcu_channel elnath_rcu): check-current-%:
	$(POWER_PYTHON) scripts/check_current.py --signoff $(POWER_SIGNOFF_$*) --tech-lef $(POWER_TECH_LEF) \
	  --scale 1.25 --share 0.70 \
	  --out $(POWER_BUILD)/current_$*.rpt

# static IR drop of both levels together, at 1.25 times full-load power
check-ir:
	$(POWER_PYTHON) scripts/check_ir.py --scale 1.25 --total-pct 2.0 \
	  --level rcu_channel $(POWER_SIGNOFF_rcu_channel) 0.6 --level elnath_rcu $(POWER_SIGNOFF_elnath_rcu) 1.0 \
	  --out $(POWER_BUILD)/ir.rpt
