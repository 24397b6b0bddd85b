# Release 1.3: the change of Release 1.2 taken into rtl/. Proof that the
# fold is exact. Included from the root Makefile after tools/tools.mk.
#
# rtl/'s netlist is the top's synthesized one, which make equiv proves equal
# to rtl/. The earlier releases' RTL comes from the history: Release 1.2 as
# commit 2468cf0 built it, its rtl/ with its eco/rtl.patch applied, and
# Release 1.1 as commit 815d396 holds it. Each is synthesized by the flow's
# synthesis script and its netlist proved equal to its own RTL, so the
# netlists can be compared register by register, the registers paired by
# name.
#
#   1. rtl/'s netlist against the 1.2 RTL: equal at every output, partition
#      pin and register input (the job of make equiv).
#   2. the 1.2 netlist against rtl/'s, register by register: equal at every
#      compare point.
#   3. the 1.1 netlist against rtl/'s, register by register: different, and
#      at exactly the registers of $(FOLD_DIFFERENCES).

FOLD := $(BUILD)/fold
FOLD_RELEASE_1_2 := 2468cf0
FOLD_RELEASE_1_1 := 815d396
FOLD_DIFFERENCES := tests/cases/fold/release_1_1.txt
FOLD_NETLIST := $(BUILD)/elnath_rcu/synth/run
FOLD_BOXES := $(FOLD)/rtl_1_2/ref/elnath_rcu.v.boxes

fold_environment = SYNTH_REF='$(SYNTH_REF)' EQUIV='$(EQUIV)' EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)

# The top's RTL, design file and constraints as a commit has them, with the
# patch that the commit holds at PATCH applied when one is named, and their
# source list. A patch applies without fuzz or not at all.
# $(call fold_tree,COMMIT,FOLDER,PATCH)
fold_tree = git rev-parse --quiet --verify '$(1)^{commit}' > /dev/null \
	  || { echo "FAIL: commit $(1) is not in this checkout's history, from which the proof reads its RTL"; exit 1; }; \
	rm -rf $(2) && mkdir -p $(2) && \
	git archive '$(1)' rtl designs/elnath_rcu.json constraints/elnath_rcu.sdc | tar -x -C $(2) && \
	$(if $(3),git show '$(1):$(3)' > $(2)/change.patch && \
	  patch --directory=$(2) --strip=1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(2)/change.patch &&) \
	$(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	  $(2)/designs/elnath_rcu.json $(2) > $(2)/sources.f

# a tree synthesized as the flow synthesizes the top
# $(call fold_synth,FOLDER)
fold_synth = $(SYNTH) $(SYNTH_SCRIPT) elnath_rcu $(1)/synth $(SYNTH_THREADS) $(1)/sources.f \
	  $(1)/constraints/elnath_rcu.sdc rcu_channel > $(1)/synth.log 2>&1 \
	  || { tail -20 $(1)/synth.log; exit 1; }; \
	$(SYNTH_LOG_CHECK) $(1)/synth.log

.PHONY: prove-fold prove-fold-cases
prove-fold: $(FOLD)/fold.pass

$(FOLD)/fold.pass: $(BUILD)/elnath_rcu/equiv.pass $(BUILD)/elnath_rcu/synth/elnath_rcu.v $(FOLD_DIFFERENCES) FORCE
	@rm -f $@; mkdir -p $(FOLD)
	$(call fold_tree,$(FOLD_RELEASE_1_2),$(FOLD)/release_1_2,eco/rtl.patch)
	$(call fold_tree,$(FOLD_RELEASE_1_1),$(FOLD)/release_1_1,)
	@if diff -r -q rtl $(FOLD)/release_1_2/rtl; then \
	  echo "rtl/ is the 1.2 RTL (commit $(FOLD_RELEASE_1_2) with eco/rtl.patch) byte for byte"; \
	else echo "rtl/ differs from the 1.2 RTL in the files above, which the proofs below judge"; fi
	@echo "1. rtl/'s netlist against the 1.2 RTL"
	$(fold_environment) $(EQUIV_GATES_SCRIPT) $(call EQUIV_JOB,elnath_rcu) \
	  $(FOLD)/release_1_2/sources.f $(FOLD_NETLIST) $(FOLD)/rtl_1_2
	@echo "the 1.2 and 1.1 RTL synthesized, each netlist against its own RTL"
	$(call fold_synth,$(FOLD)/release_1_2)
	$(call fold_synth,$(FOLD)/release_1_1)
	$(fold_environment) $(EQUIV_GATES_SCRIPT) $(call EQUIV_JOB,elnath_rcu) \
	  $(FOLD)/release_1_2/sources.f $(FOLD)/release_1_2/synth $(FOLD)/netlist_1_2
	$(fold_environment) $(EQUIV_GATES_SCRIPT) $(call EQUIV_JOB,elnath_rcu) \
	  $(FOLD)/release_1_1/sources.f $(FOLD)/release_1_1/synth $(FOLD)/netlist_1_1
	@echo "2. the 1.2 netlist against rtl/'s, register by register"
	$(fold_environment) $(EQUIV_PAIRED_SCRIPT) $(call EQUIV_PAIRED_JOB,cells) \
	  $(FOLD)/release_1_2/synth/elnath_rcu.v $(FOLD_NETLIST)/elnath_rcu.v $(FOLD_BOXES) $(FOLD)/paired_1_2
	$(EQUIV_PASSED) $(FOLD)/paired_1_2/report.json
	@echo "3. the 1.1 netlist against rtl/'s, register by register"
	$(fold_environment) $(EQUIV_PAIRED_SCRIPT) $(call EQUIV_PAIRED_JOB,enables) \
	  $(FOLD)/release_1_1/synth/elnath_rcu.v $(FOLD_NETLIST)/elnath_rcu.v $(FOLD_BOXES) $(FOLD)/paired_1_1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL: the comparison with the 1.1 netlist exited $$status, not 1 (a difference)"; exit 1; fi
	$(EQUIV_DIFFERENCES) $(FOLD)/paired_1_1/report.json $(FOLD_DIFFERENCES)
	@echo "PASS: rtl/ equals the 1.2 RTL, and differs from the 1.1 RTL at the registers of $(FOLD_DIFFERENCES) alone"
	touch $@

# Bad cases. rtl/'s netlist against itself has no difference, and the list of
# differences without its last register does not match the 1.1 comparison:
# the check of the differences must fail on both. rtl/'s netlist against the
# 1.1 RTL must fail the proof of step 1 with a difference.
prove-fold-cases: $(FOLD)/fold.pass
	rm -rf $(FOLD)/cases; mkdir -p $(FOLD)/cases
	$(fold_environment) $(EQUIV_PAIRED_SCRIPT) $(call EQUIV_PAIRED_JOB,enables) \
	  $(FOLD_NETLIST)/elnath_rcu.v $(FOLD_NETLIST)/elnath_rcu.v $(FOLD_BOXES) $(FOLD)/cases/itself
	if $(EQUIV_DIFFERENCES) $(FOLD)/cases/itself/report.json $(FOLD_DIFFERENCES); then \
	  echo "FAIL: a comparison without differences passed the check of differences"; exit 1; fi
	head -n -1 $(FOLD_DIFFERENCES) > $(FOLD)/cases/one_short.txt
	if $(EQUIV_DIFFERENCES) $(FOLD)/paired_1_1/report.json $(FOLD)/cases/one_short.txt; then \
	  echo "FAIL: a list without $$(tail -n 1 $(FOLD_DIFFERENCES)) passed the check of differences"; exit 1; fi
	$(fold_environment) $(EQUIV_GATES_SCRIPT) $(call EQUIV_JOB,elnath_rcu) \
	  $(FOLD)/release_1_1/sources.f $(FOLD_NETLIST) $(FOLD)/cases/rtl_1_1; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "FAIL: rtl/'s netlist against the 1.1 RTL exited $$status, not 1 (a difference)"; exit 1; fi
	@echo "PASS: the fold's checks fail on no difference, on a list one register short and on the 1.1 RTL"
