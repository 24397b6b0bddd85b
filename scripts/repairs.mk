# The tests of the three RTL repairs, run on rtl/ and on the RTL before them
# (commit a5ac4e3), where each must fail. The register port's reset race
# shows only with tb/rcu_regport_race.sv bound into rcu_regport, which
# sign-off's bench may not do, so only this run of ack_race has the probe.
# Sign-off's bench runs history_wait, stopped_counters and ack_race (without
# the probe) after bins, idle and the first resets run. CHECK_SIM and
# CHECK_MODELS come from scripts/checks.mk.

REPAIRS := $(BUILD)/repairs
REPAIRS_BEFORE := a5ac4e3
REPAIRS_TESTS := history_wait stopped_counters ack_race
REPAIRS_PROBE := tb/rcu_regport_race.sv

# RTL of a design file's folder, then the bench, as file lists
# $(call repairs_files,DESIGN,FOLDER)
repairs_files = $(PYTHON) -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	b = json.load(open("$(DESIGNS)/elnath_rcu.json")); \
	print(" ".join([sys.argv[2] + "/" + f for f in d["files"]] + b["bench"]["files"]))' $(1) $(2)

# One test into a log; the exit status goes to LOG.status.
# $(call repairs_run,LOG,FILES,TEST)
repairs_run = mkdir -p $(dir $(1)) && \
	{ test -n '$(strip $(CHECK_SIM))' || { echo "FAIL: CHECK_SIM is not set"; exit 1; }; } && \
	$(CHECK_SIM) $(CHECK_MODELS) $(2) $$([ "$(3)" = ack_race ] && echo $(REPAIRS_PROBE)) --top tb_elnath_rcu \
	  +test=$(3) > $(1) 2>&1; echo $$? > $(1).status; \
	echo "$(3) on $(notdir $(patsubst %/,%,$(dir $(1)))): exit $$(cat $(1).status), $$(grep -E '^BENCH' $(1) | tail -n 1)"

# a test passes on exit 0 with BENCH PASS last and no BENCH FAIL
repairs_passed = [ "$$(cat $(1).status)" = 0 ] && [ "$$(tail -n 1 $(1))" = 'BENCH PASS' ] && ! grep -q '^BENCH FAIL' $(1)

.PHONY: check-repairs check-repairs-before
check-repairs:
	@files=$$($(call repairs_files,$(DESIGNS)/elnath_rcu.json,.)) || exit 1; status=0; \
	for test in $(REPAIRS_TESTS); do \
	  $(call repairs_run,$(REPAIRS)/after/$$test.log,$$files,$$test); \
	  if ! { $(call repairs_passed,$(REPAIRS)/after/$$test.log); }; then \
	    echo "FAIL: $$test on rtl/"; tail -n 5 $(REPAIRS)/after/$$test.log; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "PASS: $(REPAIRS_TESTS) pass on rtl/"; exit $$status

# Bad case: each test on the RTL of $(REPAIRS_BEFORE) must fail with BENCH FAIL.
check-repairs-before:
	@git rev-parse --quiet --verify '$(REPAIRS_BEFORE)^{commit}' > /dev/null \
	  || { echo "FAIL: commit $(REPAIRS_BEFORE) is not in this checkout's history"; exit 1; }
	rm -rf $(REPAIRS)/before_rtl && mkdir -p $(REPAIRS)/before_rtl
	git archive '$(REPAIRS_BEFORE)' rtl designs/elnath_rcu.json | tar -x -C $(REPAIRS)/before_rtl
	@files=$$($(call repairs_files,$(REPAIRS)/before_rtl/designs/elnath_rcu.json,$(REPAIRS)/before_rtl)) || exit 1; status=0; \
	for test in $(REPAIRS_TESTS); do \
	  $(call repairs_run,$(REPAIRS)/before/$$test.log,$$files,$$test); \
	  if { $(call repairs_passed,$(REPAIRS)/before/$$test.log); } || ! grep -q '^BENCH FAIL' $(REPAIRS)/before/$$test.log; then \
	    echo "FAIL: $$test did not fail with BENCH FAIL on the RTL of $(REPAIRS_BEFORE)"; status=1; fi; \
	done; \
	[ $$status = 0 ] && echo "PASS: $(REPAIRS_TESTS) each fail on the RTL of $(REPAIRS_BEFORE), as they must"; exit $$status
