#!/usr/bin/env python3
"""Static IR drop of the partition and the top together, per rail.

Sign-off gives each level's worst drop at the workload's full-load power.
Static drop scales with current, so each is scaled to 1.25 times full load,
and the two levels' drops must add up to at most the target, each within
its own share of it.
"""
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "SIGNOFF", "BUDGET_PCT"))
parser.add_argument("--scale", type=float, required=True)
parser.add_argument("--total-pct", type=float, required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

drops = {}
for name, folder, budget in args.level:
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    check = json.load(open(path)).get("checks", {}).get("ir")
    if not check or check.get("status") not in ("pass", "fail"):
        sys.exit(f"{path}: the ir check did not run")
    for item in check.get("items", []):
        match = re.match(r"drop/(\S+)", item["name"])
        value = re.match(r"\s*([0-9.eE+-]+) %", item.get("text", ""))
        if match and value:
            drops.setdefault(match.group(1), {})[name] = float(value.group(1))
    if not any(name in levels for levels in drops.values()):
        sys.exit(f"{path}: no drop per supply net")

names = [name for name, _, _ in args.level]
budgets = {name: float(budget) for name, _, budget in args.level}
lines = [f"Static IR drop at {args.scale:g} x full-load power, sum of the levels at most {args.total_pct:g}% per rail", ""]
lines.append(f"{'rail':6} " + " ".join(f"{name + ' %':>16}" for name in names) + f" {'sum %':>8}")
failed = 0
for net in sorted(drops):
    missing = [name for name in names if name not in drops[net]]
    if missing:
        sys.exit(f"rail {net}: no drop from {', '.join(missing)}")
    scaled = {name: drops[net][name] * args.scale for name in names}
    total = sum(scaled.values())
    over = [name for name in names if scaled[name] > budgets[name] * args.scale]
    verdict = "PASS" if total <= args.total_pct and not over else "FAIL"
    failed += verdict == "FAIL"
    lines.append(f"{net:6} " + " ".join(f"{scaled[name]:16.4f}" for name in names) + f" {total:8.4f}  {verdict}"
                 + (f" ({', '.join(over)} over budget)" if over else ""))
lines.append("")
for name in names:
    lines.append(f"{name}: budget {budgets[name]:g}% at full load, {budgets[name] * args.scale:g}% at {args.scale:g} x")
lines.append("IR FAIL" if failed else "IR PASS")
open(args.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
