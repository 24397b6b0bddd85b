#!/usr/bin/env python3
"""Static IR drop of the partition and the top together, per rail.

Each level's grid was solved at the full-load power of every instance. Static
drop scales with current, so each worst drop is scaled to 1.25 times full
load, and the two levels' drops must add up to at most the target, each
within its own share of it.
"""
import argparse
import os
import re
import sys


def grid_result(path):
    """Worst drop in volts, and the solver's and the map's power in W."""
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    text = open(path).read()
    if not re.search(r"^IR FINISHED$", text, re.M):
        sys.exit(f"{path}: the grid analysis did not finish")
    fields = {}
    for key, label in (("drop", "Worstcase IR drop"), ("power", "Total power")):
        match = re.search(r"^" + label + r"\s*:\s*([0-9.eE+-]+) [VW]$", text, re.M)
        if not match:
            sys.exit(f"{path}: no line '{label}'")
        fields[key] = float(match.group(1))
    mapped = re.search(r"^MAPPED (\d+) ([0-9.eE+-]+)$", text, re.M)
    if not mapped or int(mapped.group(1)) == 0:
        sys.exit(f"{path}: no instance power was set")
    fields["mapped"] = float(mapped.group(2))
    # The solver prints its total to three digits.
    if abs(fields["power"] - fields["mapped"]) > 0.006 * fields["mapped"]:
        sys.exit(f"{path}: the solver took {fields['power']:g} W against {fields['mapped']:g} W in the map")
    if fields["drop"] < 0:
        sys.exit(f"{path}: drop {fields['drop']} V")
    return fields


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "RUN", "BUDGET_PCT"))
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
    parser.add_argument("--scale", type=float, required=True)
    parser.add_argument("--total-pct", type=float, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    names = [name for name, _, _ in args.level]
    budgets = {name: float(budget) for name, _, budget in args.level}
    results = {(name, net): grid_result(os.path.join(folder, f"{net}.log"))
               for name, folder, _ in args.level for net in args.nets}

    lines = [f"Static IR drop at {args.scale:g} x full-load power, sum of the levels at most {args.total_pct:g}% per rail",
             ""]
    lines.append(f"{'rail':6} " + " ".join(f"{name + ' %':>16}" for name in names) + f" {'sum %':>8}")
    failed = 0
    for net in args.nets:
        scaled = {name: 100.0 * results[name, net]["drop"] / args.supply * args.scale for name in names}
        total = sum(scaled.values())
        over = [name for name in names if scaled[name] > budgets[name] * args.scale]
        verdict = "PASS" if total <= args.total_pct and not over else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{net:6} " + " ".join(f"{scaled[name]:16.4f}" for name in names) + f" {total:8.4f}  {verdict}"
                     + (f" ({', '.join(over)} over budget)" if over else ""))
    lines.append("")
    for name in names:
        power = ", ".join(f"{net} {results[name, net]['mapped'] * 1e3:.3f} mW" for net in args.nets)
        lines.append(f"{name}: budget {budgets[name]:g}% at full load, {budgets[name] * args.scale:g}% "
                     f"at {args.scale:g} x; grid solved at {power}")
    lines.append("IR FAIL" if failed else "IR PASS")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
