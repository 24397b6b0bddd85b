# Layer density of each level's final GDS against the kit's density rules,
# which the block's DRC leaves out. Included by the root Makefile.

BUILD ?= build
DENSITY_BUILD ?= $(BUILD)/density
DENSITY_THREADS ?= 4
DENSITY_PYTHON ?= $(or $(PYTHON_EXE),python3)
DENSITY_LEVELS := rcu_channel elnath_rcu
DENSITY_LAYOUT := final.gds

# rule values as the kit's density deck reads them, the second overriding the first
DENSITY_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
DENSITY_RULES := $(DENSITY_KIT)/tech/drc/rule_decks/sg13g2_tech_default.json \
	$(DENSITY_KIT)/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

# layout to measure, build/LEVEL/final.gds unless DENSITY_GDS is given
density_gds = $(or $(DENSITY_GDS),$(BUILD)/$(1)/$(DENSITY_LAYOUT))

# The partition routes up to Metal5 and has its grid on TopMetal1, so it
# draws no TopMetal2. The report then fails if TopMetal2 shapes appear there.
DENSITY_ABSENT_rcu_channel := TopMetal2
DENSITY_ABSENT_elnath_rcu :=

# $(call density_run,GDS,TOPCELL,REPORT,ABSENT)
density_run = $(DENSITY_PYTHON) scripts/density.py $(1) --level $(2) --rules $(DENSITY_RULES) \
	--absent $(4) --threads $(DENSITY_THREADS) --report $(3)

.PHONY: check-density check-density-cases $(addprefix check-density-,$(DENSITY_LEVELS))
check-density: $(addprefix check-density-,$(DENSITY_LEVELS))

# A report, not a verdict on the block: it fails only when the layout or the
# rule values cannot be read or a measured layer holds no shapes.
$(addprefix check-density-,$(DENSITY_LEVELS)): check-density-%:
	mkdir -p $(DENSITY_BUILD)
	$(call density_run,$(call density_gds,$*),$*,$(DENSITY_BUILD)/$*.rpt,$(DENSITY_ABSENT_$*))

# Known densities of a small layout, then an empty layout, a missing one and
# one without TopMetal2, each of which must fail with its own message
DENSITY_CASES := $(DENSITY_BUILD)/cases
DENSITY_EXPECTED := '^windows: 800 x 800 um, step 400 um, 4 windows$$' \
	'^Activ +AFil\.g +>= 35\.0% +60\.00% +met' \
	'^Metal1 +M1\.j +>= 35\.0% +50\.00% +met' \
	'^Metal1 +M1Fil\.h +>= 25\.0% +37\.50% +200\.00, 0\.00 +met' \
	'^Metal1 +M1Fil\.k +<= 75\.0% +62\.50% +0\.00, 100\.00 +met' \
	'^Metal2 +M2\.k +<= 60\.0% +72\.22% +above' \
	'^Metal2 +M2Fil\.k +<= 75\.0% +81\.25% +200\.00, 100\.00 +above' \
	'^Metal3 +M3\.j +>= 35\.0% +44\.44% +met' \
	'^Metal3 +M3Fil\.h +>= 25\.0% +37\.50% +0\.00, 100\.00 +met' \
	'^Metal4 +M4Fil\.h +>= 25\.0% +0\.00% +200\.00, 0\.00 +below +\+25\.00 points, 160,000 um2 in the lowest window, 4 of 4 windows below$$' \
	'^TopMetal2 +TM2\.c +>= 25\.0% +10\.00% +below +\+15\.00 points, 135,000 um2$$' \
	'^DENSITY: 19 rules met, 6 below the minimum, 4 above the maximum$$'

check-density-cases: tests/cases/density_case.py scripts/density.py
	rm -rf $(DENSITY_CASES) && mkdir -p $(DENSITY_CASES)
	$(DENSITY_PYTHON) tests/cases/density_case.py $(DENSITY_CASES)
	$(call density_run,$(DENSITY_CASES)/density_case.gds,density_case,$(DENSITY_CASES)/density_case.rpt,) \
	  > /dev/null || { echo "FAIL: the known case did not run"; exit 1; }
	for line in $(DENSITY_EXPECTED); do \
	  grep -qE -- "$$line" $(DENSITY_CASES)/density_case.rpt || { echo "FAIL: no line $$line in $(DENSITY_CASES)/density_case.rpt"; exit 1; }; \
	done
	for case in "density_empty:is empty$$" "density_missing:^FAIL: no layout " "density_no_top_metal2:^FAIL: no shapes on TopMetal2$$"; do \
	  name=$${case%%:*}; \
	  $(call density_run,$(DENSITY_CASES)/$$name.gds,$$name,$(DENSITY_CASES)/$$name.rpt,) > /dev/null; status=$$?; \
	  if [ $$status != 2 ] || ! tail -1 $(DENSITY_CASES)/$$name.rpt | grep -qE -- "$${case#*:}"; then \
	    echo "FAIL: $$name exited $$status, expected 2 with '$${case#*:}'"; exit 1; fi; \
	done
	@echo "PASS: known densities measured, and the empty, missing and TopMetal2-less layouts fail"

# The kit's own density deck, through its runner in density-only mode, on
# each level's GDS (DENSITY_GDS_LEVEL to override). Violated density rules do
# not fail it, because the block is below the minimums until the chip's fill.
# It fails when the deck does not run to its end, or when its report or log is
# missing or holds a line that the summary cannot read.
DENSITY_DECK_BUILD ?= $(BUILD)/density_deck
DENSITY_DECK_THREADS ?= 4
DENSITY_DECK_RUNNER := $(DENSITY_KIT)/tech/drc/run_drc.py
DENSITY_DECK_SUMMARY := $(DENSITY_DECK_BUILD)/density_deck_summary.py
density_deck_gds = $(or $(DENSITY_GDS_$(1)),$(BUILD)/$(1)/$(DENSITY_LAYOUT))

.PHONY: density-deck $(addprefix density-deck-,$(DENSITY_LEVELS))
density-deck: $(addprefix density-deck-,$(DENSITY_LEVELS))

# The runner exits 1 both on violations and when the deck fails, so its
# status is checked against the report. No top cell is given, so a layout
# with more than one top cell stops the runner, and the summary checks the
# report's top cell against the level.
$(addprefix density-deck-,$(DENSITY_LEVELS)): density-deck-%: $(DENSITY_DECK_SUMMARY)
	rm -rf $(DENSITY_DECK_BUILD)/$*
	mkdir -p $(DENSITY_DECK_BUILD)/$*
	sha256sum $(call density_deck_gds,$*) > $(DENSITY_DECK_BUILD)/$*/layout.sha256 \
	  || { echo "FAIL: no layout $(call density_deck_gds,$*)" | tee $(DENSITY_DECK_BUILD)/$*.summary; exit 1; }
	status=0; \
	$(DENSITY_PYTHON) $(DENSITY_DECK_RUNNER) --path=$(call density_deck_gds,$*) --density_only \
	  --density_thr=$(DENSITY_DECK_THREADS) --mp=1 --run_dir=$(abspath $(DENSITY_DECK_BUILD)/$*) \
	  > $(DENSITY_DECK_BUILD)/$*/run_drc.out 2>&1 || status=$$?; \
	$(DENSITY_PYTHON) $(DENSITY_DECK_SUMMARY) $(call density_deck_gds,$*) --level $* --status $$status \
	  --run-dir $(DENSITY_DECK_BUILD)/$* --threads $(DENSITY_DECK_THREADS) --summary $(DENSITY_DECK_BUILD)/$*.summary

$(DENSITY_DECK_SUMMARY): export DENSITY_DECK_SCRIPT = $(density_deck_summary)
$(DENSITY_DECK_SUMMARY): scripts/density.mk
	mkdir -p $(@D)
	printf '%s\n' "$$DENSITY_DECK_SCRIPT" > $@

# summary of one deck run, written into the build folder by the rule above
define density_deck_summary
import argparse
import hashlib
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "LBE"]

# rule name to layer and kind of check
RULE_KINDS = [
    (r"AFil\.g1?", "Activ", "global"),
    (r"AFil\.g[23]", "Activ", "window"),
    (r"GFil\.g", "GatPoly", "global"),
    (r"M([1-5])\.[jk]", r"Metal\1", "global"),
    (r"M([1-5])Fil\.[hk]", r"Metal\1", "window"),
    (r"TM([12])\.[cd]", r"TopMetal\1", "global"),
    (r"LBE\.i", "LBE", "global"),
    (r"Slt\.i_M([1-5])", r"Metal\1", "slit"),
    (r"Slt\.i_TM([12])", r"TopMetal\1", "slit"),
]


class SummaryError(Exception):
    pass


def rule_kind(rule):
    for pattern, layer, kind in RULE_KINDS:
        match = re.fullmatch(pattern, rule)
        if match:
            return match.expand(layer), kind
    raise SummaryError(f"the deck ran rule {rule}, which the summary does not know")


def read_deck_log(path, threads):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        raise SummaryError(f"no deck log {path}: {error.strerror}") from error
    finished = re.search(r"KLayout DRC run for density table completed in ([0-9.]+) seconds", text)
    if not finished:
        raise SummaryError(f"the deck did not finish, {path} has no completion line")
    configured = re.search(r"Configured KLayout worker thread\(s\): (\d+)\.", text)
    if not configured or int(configured.group(1)) != threads:
        raise SummaryError(f"the deck did not report {threads} threads in {path}")
    total = re.search(r"Total Area += ([0-9.]+) um\^2", text)
    source = re.search(r"(Using prBoundary|Using EdgeSeal\.boundary|No prBoundary found\. Using layout extent)", text)
    window = re.search(r"Using bbox \(([-0-9.,;]+)\) for density window origin", text)
    if not (total and source and window):
        raise SummaryError(f"no density area in {path}")
    densities = {}
    for layer in LAYERS:
        match = re.search(rf": {layer} +Density % = +([0-9.]+)%", text)
        if not match:
            raise SummaryError(f"no density of {layer} in {path}")
        densities[layer] = float(match.group(1))
    rules = re.findall(r": Executing rule (\S+)\n", text)
    if not rules:
        raise SummaryError(f"no rule ran in {path}")
    return {"seconds": float(finished.group(1)), "area": float(total.group(1)), "box": window.group(1),
            "source": {"Using prBoundary": "prBoundary", "Using EdgeSeal.boundary": "edge seal boundary"}.get(
                source.group(1), "layout extent"),
            "densities": densities, "rules": rules}


def value_of(texts, key):
    for text in texts:
        match = re.fullmatch(rf"{key} +: ([-0-9.]+)( \((min|max)\))?.*", text)
        if match:
            return float(match.group(1)), match.group(3)
    return None, None


def read_report(path, level):
    try:
        root = ElementTree.parse(path).getroot()
    except FileNotFoundError as error:
        raise SummaryError(f"no report {path}") from error
    except ElementTree.ParseError as error:
        raise SummaryError(f"cannot parse report {path}: {error}") from error
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise SummaryError(f"{path} is not a complete report database")
    top = root.findtext("top-cell")
    if top != level:
        raise SummaryError(f"top cell of the report is {top}, not {level}")
    markers = {}
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        texts = [re.sub(r"^text: '(.*)'$$", r"\1", value) for value in values if value.startswith("text: ")]
        shapes = [value for value in values if not value.startswith("text: ")]
        if not rule or not shapes:
            raise SummaryError(f"a marker in {path} has no rule or no shape")
        ratio, _ = value_of(texts, "ratio_percent")
        limit, bound = value_of(texts, "limit_percent")
        if texts and (ratio is None or limit is None or bound is None):
            raise SummaryError(f"cannot read the marker values of {rule} in {path}: {texts}")
        markers.setdefault(rule, []).append((ratio, limit, bound))
    return markers


def last_line(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            text = [line.strip() for line in handle if line.strip()]
    except OSError:
        return "none, no runner output"
    if not text:
        return "none, empty runner output"
    return text[-1] if len(text[-1]) <= 160 else text[-1][:160] + " ..."


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--level", required=True)
    parser.add_argument("--status", type=int, required=True, help="the runner's exit status")
    parser.add_argument("--run-dir", required=True)
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    # named as the runner names them, after the layout's resolved path
    stem = os.path.splitext(os.path.basename(os.path.realpath(args.gds)))[0]
    base = os.path.join(args.run_dir, f"{stem}_{args.level}_density")
    lines = [f"Kit density deck on {args.level}", f"layout: {args.gds}"]

    def finish(verdict, code):
        lines.append(verdict)
        with open(args.summary, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print("\n".join(lines))
        return code

    try:
        if args.status not in (0, 1):
            raise SummaryError(f"the runner exited {args.status}, see {args.run_dir}/run_drc.out")
        with open(os.path.join(args.run_dir, "layout.sha256")) as handle:
            digest = handle.read().split()[0]
        with open(args.gds, "rb") as handle:
            if hashlib.sha256(handle.read()).hexdigest() != digest:
                raise SummaryError(f"{args.gds} changed while the deck ran")
        lines.append(f"layout sha256: {digest}")

        deck = read_deck_log(base + ".log", args.threads)
        markers = read_report(base + ".lyrdb", args.level)
        kinds = {rule: rule_kind(rule) for rule in deck["rules"]}
        unknown = sorted(set(markers) - set(deck["rules"]))
        if unknown:
            raise SummaryError(f"the report holds rules that the deck log never ran: {' '.join(unknown)}")

        # The runner's status and its list of violated rules must agree with the report.
        with open(os.path.join(args.run_dir, "run_drc.out"), encoding="utf-8", errors="replace") as handle:
            runner = handle.read()
        if args.status != (1 if markers else 0):
            raise SummaryError(f"the runner exited {args.status} with {len(markers)} violated rules in the report")
        listed = re.search(r"Violated rules are : \{(.*)\}", runner)
        listed = set(re.findall(r"'([^']+)'", listed.group(1))) if listed else set()
        if listed != set(markers):
            raise SummaryError("the runner's violated rules differ from the report's")
    except (SummaryError, OSError) as error:
        if args.status:
            lines.append(f"runner's last line: {last_line(os.path.join(args.run_dir, 'run_drc.out'))}")
        return finish(f"FAIL: {error}", 1)

    lines.append(f"report: {base}.lyrdb")
    lines.append(f"density area: {deck['source']}, {deck['box']} um, {deck['area']:,.0f} um2")
    lines.append(f"deck: {deck['seconds']:.0f} s on {args.threads} threads")
    lines.append("")
    lines.append(f"{'rule':<11}{'layer':<11}{'check':<8}{'limit':>10}{'found':>10}  {'markers':>7}  verdict")

    violated = []
    for rule in deck["rules"]:
        layer, kind = kinds[rule]
        found = markers.get(rule, [])
        limit = ""
        value = ""
        if found and kind != "slit":
            _, bound_value, bound = found[0]
            worst = min(marker[0] for marker in found) if bound == "min" else max(marker[0] for marker in found)
            limit = f"{'>=' if bound == 'min' else '<='} {bound_value:.2f}%"
            value = f"{worst:.2f}%"
            verdict = "below" if bound == "min" else "above"
        elif found:
            verdict = "violated"
        else:
            verdict = "met"
        if kind == "global" and not found:
            value = f"{deck['densities'][layer]:.2f}%"
        if found:
            violated.append(rule)
        lines.append(f"{rule:<11}{layer:<11}{kind:<8}{limit:>10}{value:>10}  {len(found):>7}  {verdict}")

    lines.append("")
    lines.append("Limits and window figures come from the report's markers, the lowest or highest window of each rule.")
    lines.append("A met window rule has no marker, and a met global rule shows the layer's density from the deck's log.")
    if violated:
        lines.append("Violated: " + ", ".join(violated) + ".")
    return finish(f"DENSITY DECK: {len(deck['rules'])} rules run, {len(deck['rules']) - len(violated)} met, "
                  f"{len(violated)} violated", 0)


if __name__ == "__main__":
    sys.exit(main())
endef
