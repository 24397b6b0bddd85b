# The saturating counters (Release 1.2, in rtl/ since Release 1.3) on the
# RTL and on the top's final netlist

# The counter_saturation test deposits on both counters through hooks that
# reach inside the design, which sign-off's bench may not do, so only these
# runs compile hooks in: tb/rcu_counter_deposit.sv on the RTL, and on a
# netlist the file that scripts/netlist_deposit.py writes from that netlist.
# CHECK_SIM and CHECK_MODELS come from scripts/checks.mk. SATURATION_SOURCES
# is the folder that holds the design file, the RTL and the bench: the
# checkout, or a copy with patches applied (scripts/eco_sources.py).

SATURATION ?= $(BUILD)/saturation
SATURATION_SOURCES ?= .
SATURATION_NETLIST ?= $(BUILD)/elnath_rcu/final.v
SATURATION_PARTITION ?= $(BUILD)/rcu_channel/final.v
SATURATION_WRAP_PATCH := tests/cases/saturation/wrap.patch
SATURATION_CELLS = $(CHECK_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
# the Release 1.1 RTL as the flow's synthesis script maps it
SATURATION_RELEASE_1_1 := $(SATURATION)/release_1_1
SATURATION_WRAP_NETLIST ?= $(SATURATION_RELEASE_1_1)/synth/elnath_rcu.v

# files of a patched design file: files (RTL and bench) or bench (bench alone)
# $(call saturation_files,DESIGN,WHICH)
saturation_files = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join((d["files"] if sys.argv[2] == "files" else []) + d["bench"]["files"]))' $(1) $(2)

# One run of the test into a log, with its time. The outcome is judged by
# the caller from the log and from the exit status in LOG.status.
# $(call saturation_run,LOG,FILES,PLUSARGS)
saturation_run = mkdir -p $(dir $(1)) && \
	{ test -n '$(strip $(CHECK_SIM))' || { echo "FAIL: CHECK_SIM is not set"; exit 1; }; } && \
	start=$$(date +%s); \
	$(CHECK_SIM) $(CHECK_MODELS) $(2) --top tb_elnath_rcu +test=counter_saturation $(3) > $(1) 2>&1; \
	echo $$? > $(1).status; \
	echo "$(1): exit $$(cat $(1).status) in $$(( $$(date +%s) - start )) s"

# A run passes on exit 0 with BENCH PASS as its last line, no BENCH FAIL,
# and every line of the file given (one a line, matched whole).
# $(call saturation_passed,LOG,LINES)
saturation_passed = grep -E '^(BENCH|counter deposit|no deposit|RTL deposit|netlist deposit)' $(1) | head -n 20; \
	if [ "$$(cat $(1).status)" != 0 ] || [ "$$(tail -n 1 $(1))" != 'BENCH PASS' ] || grep -q '^BENCH FAIL' $(1); then \
	  echo "FAIL: $(1)"; exit 1; fi; \
	while IFS= read -r line; do \
	  grep -qxF -- "$$line" $(1) || { echo "FAIL: $(1) has no line '$$line'"; exit 1; }; \
	done < $(2)

# A bad case passes when its run fails and both counters were seen to wrap.
# $(call saturation_wrapped,LOG)
saturation_wrapped = grep -E '^BENCH FAIL (LATE_STARTS reads 0 after|REPORT_DROPS went from 65535 to 0 )' $(1) | head -n 2; \
	if [ "$$(cat $(1).status)" = 0 ] || grep -qx 'BENCH PASS' $(1); then \
	  echo "FAIL: the bench passed $(1)"; exit 1; fi; \
	grep -qE '^BENCH FAIL LATE_STARTS reads 0 after frame [0-9]+, expected 65535 ' $(1) \
	  && grep -qE '^BENCH FAIL REPORT_DROPS went from 65535 to 0 ' $(1) \
	  || { echo "FAIL: $(1) failed for another reason"; grep -m 5 '^BENCH FAIL' $(1); exit 1; }

# netlist hooks, from the netlist they are compiled with
# $(call saturation_hooks,NETLIST,HOOKS)
saturation_hooks = mkdir -p $(dir $(2)); \
	for input in $(1) $(SATURATION_PARTITION); do \
	  test -f $$input || { echo "FAIL: $$input is missing"; exit 1; }; done; \
	$(PYTHON) scripts/netlist_deposit.py --netlist $(1) --models $(SATURATION_CELLS) --out $(2)

.PHONY: check-saturation check-saturation-rtl check-saturation-netlist check-saturation-cases
check-saturation: check-saturation-rtl check-saturation-netlist check-saturation-cases

check-saturation-rtl: $(SATURATION_SOURCES)/designs/elnath_rcu.json
	mkdir -p $(SATURATION)
	printf '%s\n' 'counter deposit: 2 of the 2 hooks bound' 'RTL deposit: u_merger.report_drops set to 65533' \
	  'RTL deposit: u_sequencer.late_starts set to 65533' 'RTL deposit: u_sequencer.frame_count set to 65535' \
	  > $(SATURATION)/rtl.expected
	files=$$($(call saturation_files,$<,files)) || exit 1; \
	$(call saturation_run,$(SATURATION)/rtl.log,$$files $(SATURATION_SOURCES)/tb/rcu_counter_deposit.sv,)
	$(call saturation_passed,$(SATURATION)/rtl.log,$(SATURATION)/rtl.expected)

check-saturation-netlist: $(SATURATION_SOURCES)/designs/elnath_rcu.json scripts/netlist_deposit.py
	$(call saturation_hooks,$(SATURATION_NETLIST),$(SATURATION)/netlist_deposit.sv)
	printf '%s\n' 'counter deposit: 2 of the 2 hooks bound' \
	  'netlist deposit: u_merger.report_drops reads 65533 on its 16 flops' \
	  'netlist deposit: u_sequencer.late_starts reads 65533 on its 16 flops' \
	  'netlist deposit: u_sequencer.frame_count reads 65535 on its 16 flops' > $(SATURATION)/netlist.expected
	files=$$($(call saturation_files,$<,bench)) || exit 1; \
	$(call saturation_run,$(SATURATION)/netlist.log,$(SATURATION_PARTITION) $(SATURATION_NETLIST) $$files \
	  $(SATURATION)/netlist_deposit.sv,)
	$(call saturation_passed,$(SATURATION)/netlist.log,$(SATURATION)/netlist.expected)

# Bad cases: rtl/ with the change taken back by $(SATURATION_WRAP_PATCH),
# and the Release 1.1 RTL synthesized by the flow's script with its own
# hooks. Both counters must wrap on both. Both report
# metal revision 0, which +metal_revision=0 expects, so that the ID check
# passes and only the counters fail.
$(SATURATION_RELEASE_1_1)/synth/elnath_rcu.v:
	$(call fold_tree,$(FOLD_RELEASE_1_1),$(SATURATION_RELEASE_1_1),)
	$(call fold_synth,$(SATURATION_RELEASE_1_1))

check-saturation-cases: scripts/eco_sources.py $(SATURATION_WRAP_PATCH) scripts/netlist_deposit.py $(SATURATION_WRAP_NETLIST)
	$(PYTHON) scripts/eco_sources.py $(DESIGNS)/elnath_rcu.json $(SATURATION)/wrap $(SATURATION_WRAP_PATCH)
	files=$$($(call saturation_files,$(SATURATION)/wrap/designs/elnath_rcu.json,files)) || exit 1; \
	$(call saturation_run,$(SATURATION)/wrap_rtl.log,$$files tb/rcu_counter_deposit.sv,+metal_revision=0)
	$(call saturation_wrapped,$(SATURATION)/wrap_rtl.log)
	$(call saturation_hooks,$(SATURATION_WRAP_NETLIST),$(SATURATION)/wrap_deposit.sv)
	files=$$($(call saturation_files,$(DESIGNS)/elnath_rcu.json,bench)) || exit 1; \
	$(call saturation_run,$(SATURATION)/wrap_netlist.log,$(SATURATION_PARTITION) $(SATURATION_WRAP_NETLIST) $$files \
	  $(SATURATION)/wrap_deposit.sv,+metal_revision=0)
	$(call saturation_wrapped,$(SATURATION)/wrap_netlist.log)
	@echo "PASS: the counters wrap on the RTL without the change and on the Release 1.1 netlist, and the test fails on both"
