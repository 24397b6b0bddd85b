# Proof that the top's local clock gates of commit dc75f69 keep the function
# of the RTL before them. Included from the root Makefile after tools/tools.mk.

GATES_BEFORE := dc75f69^
GATES_AFTER := dc75f69
GATES_BUILD := $(BUILD)/gates
GATES_CASE := tests/cases/pre_gating/reads_load_config.patch

gates_environment = SYNTH_REF='$(SYNTH_REF)' EQUIV='$(EQUIV)' EQUIV_THREADS=$(EQUIV_THREADS) \
	EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)

# The RTL, design file and constraints of the top as a commit has them, and
# their source list. Both commits come from the history, because the working
# tree holds later changes of the same modules (the ID register).
# $(call gates_tree,COMMIT,FOLDER)
gates_tree = git rev-parse --quiet --verify '$(1)^{commit}' > /dev/null \
	  || { echo "FAIL: commit $(1) is not in this checkout's history, from which the gate proof reads its RTL"; exit 1; }; \
	rm -rf $(2) && mkdir -p $(2) && \
	git archive '$(1)' rtl designs/elnath_rcu.json constraints/elnath_rcu.sdc | tar -x -C $(2) && \
	$(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2] + "/" + name for name in json.load(open(sys.argv[1]))["files"]))' \
	  $(2)/designs/elnath_rcu.json $(2) > $(2)/sources.f

.PHONY: prove-gates prove-gates-cases gates-netlist

# the gated RTL, synthesized as the flow synthesizes the top
gates-netlist:
	$(call gates_tree,$(GATES_AFTER),$(GATES_BUILD)/after)
	$(SYNTH) $(SYNTH_SCRIPT) elnath_rcu $(GATES_BUILD)/after/synth $(SYNTH_THREADS) $(GATES_BUILD)/after/sources.f \
	  $(GATES_BUILD)/after/constraints/elnath_rcu.sdc rcu_channel > $(GATES_BUILD)/after/synth.log 2>&1 \
	  || { tail -20 $(GATES_BUILD)/after/synth.log; exit 1; }
	$(SYNTH_LOG_CHECK) $(GATES_BUILD)/after/synth.log

# The netlist against the RTL before the gates, in functional mode and with
# the test inputs free, then against its own RTL, which ties it to the commit.
# Clock gates count as the enables of their registers. Each proof must end
# equivalent with every compare point proved.
prove-gates: gates-netlist
	$(call gates_tree,$(GATES_BEFORE),$(GATES_BUILD)/before)
	$(gates_environment) $(EQUIV_GATES_SCRIPT) $(call EQUIV_JOB,elnath_rcu_func) \
	  $(GATES_BUILD)/before/sources.f $(GATES_BUILD)/after/synth $(GATES_BUILD)/before_func
	$(gates_environment) $(EQUIV_GATES_SCRIPT) $(call EQUIV_JOB,elnath_rcu) \
	  $(GATES_BUILD)/before/sources.f $(GATES_BUILD)/after/synth $(GATES_BUILD)/before_free
	$(gates_environment) $(EQUIV_GATES_SCRIPT) $(call EQUIV_JOB,elnath_rcu) \
	  $(GATES_BUILD)/after/sources.f $(GATES_BUILD)/after/synth $(GATES_BUILD)/after_free
	@echo "PASS: the netlist of $(GATES_AFTER) equals the RTL of $(GATES_BEFORE) in functional mode and with the test inputs free, and its own RTL"
	@changed=$$(git diff --name-only $(GATES_AFTER) -- rtl | tr '\n' ' '); \
	echo "RTL files changed since $(GATES_AFTER), which this proof does not cover: $${changed:-none}"

# A reference whose configuration registers also load on a read must fail
# the functional proof with a difference, not pass and not end undecided.
prove-gates-cases: gates-netlist $(GATES_CASE)
	$(call gates_tree,$(GATES_BEFORE),$(GATES_BUILD)/case)
	patch --directory=$(GATES_BUILD)/case --strip=1 --forward --batch < $(GATES_CASE)
	$(gates_environment) $(EQUIV_GATES_SCRIPT) $(call EQUIV_JOB,elnath_rcu_func) \
	  $(GATES_BUILD)/case/sources.f $(GATES_BUILD)/after/synth $(GATES_BUILD)/case_func; status=$$?; \
	if [ $$status -ne 1 ]; then echo "FAIL: the proof against $(GATES_CASE) exited $$status, not 1 (a difference)"; exit 1; fi
	@echo "PASS: the gate proof finds the difference of $(GATES_CASE)"
