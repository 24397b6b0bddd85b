#!/usr/bin/env python3
"""Power targets from the reports of the power windows.

The SRAMs' Liberty gives the energy of an access at the clock pin under a
condition on the enables (A_MEN & A_REN for a read, for one). The power tool
takes the enables as independent, but the wrappers drive MEN and REN (or
MEN and WEN) from one net, so a bank busy half the cycles was counted at a
quarter. The clock pin's energy is therefore worked out again here, with
pins on one net taken as one signal, and the difference is added to the
SRAMs' power.
"""
import argparse
import itertools
import os
import re
import sys

WINDOWS = ["full_load", "sweep", "clear", "one_channel", "idle"]
LABELS = {
    "full_load": "full load (workload)",
    "sweep": "report sweep (workload)",
    "clear": "clear pass (workload)",
    "one_channel": "one channel active",
    "idle": "idle",
}


# clock pin energy of each SRAM under each condition, in pJ a rising edge
def clock_energies(path):
    text = open(path).read()
    cell = re.search(r"cell\s*\(\s*\"?(\w+)", text).group(1)
    energies = {}
    for clock in re.findall(r"pin\s*\(\s*(\w+_CLK)\s*\)", text):
        start = re.search(r"pin\s*\(\s*" + clock + r"\s*\)", text).end()
        end = re.search(r"\n\s*pin\s*\(|\n\s*bus\s*\(", text[start:])
        body = text[start:start + end.start()] if end else text[start:]
        groups = re.findall(r'internal_power\s*\(\s*\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;'
                            r'\s*rise_power\s*\("scalar"\)\s*\{\s*values\s*\(\s*"?([0-9.eE+-]+)"?\s*\)\s*;\s*\}'
                            r'\s*fall_power\s*\("scalar"\)\s*\{\s*values\s*\(\s*"?([0-9.eE+-]+)"?\s*\)', body)
        if not groups:
            sys.exit(f"{path}: no conditional energies on {clock}")
        energies[clock] = [(when, float(rise) + float(fall)) for when, rise, fall in groups]
    return cell, energies


def probability(when, nets, duty, correlated):
    """Chance of a condition on the enables, with or without pins on one net as one signal."""
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", when)))
    keys = [nets[name] if correlated else name for name in names]
    signals = sorted(set(keys))
    chance = {key: duty[names[keys.index(key)]] for key in signals}
    expression = when.replace("!", " not ").replace("&", " and ").replace("|", " or ")
    total = 0.0
    for values in itertools.product((0, 1), repeat=len(signals)):
        setting = dict(zip(signals, values))
        weight = 1.0
        for key, value in setting.items():
            weight *= chance[key] if value else 1.0 - chance[key]
        if weight and eval(expression, {}, {name: setting[key] for name, key in zip(names, keys)}):
            total += weight
    return total


def sram_correction(text, path, energies):
    """Added SRAM power in mW, in total and per instance."""
    pins = {}
    for instance, cell, port, net, activity, duty in re.findall(
            r"^SRAM_PIN (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
        pins.setdefault((instance, cell), {})[port] = (net, float(activity), float(duty))
    if not pins:
        sys.exit(f"{path}: no SRAM pins listed")
    per_instance = {}
    for (instance, cell), ports in pins.items():
        if cell not in energies:
            sys.exit(f"{path}: no Liberty given for {cell}")
        added = 0.0
        # BIST clocks are left alone, since BIST is off in every window
        for clock, conditions in energies[cell].items():
            if clock not in ports:
                continue
            rises = ports[clock][1] / 2.0
            nets = {port: value[0] for port, value in ports.items()}
            duty = {port: value[2] for port, value in ports.items()}
            for when, energy in conditions:
                difference = probability(when, nets, duty, True) - probability(when, nets, duty, False)
                added += difference * energy * 1e-12 * rises
        per_instance[instance] = added * 1e3
    return sum(per_instance.values()), per_instance


def read(reports, window, energies):
    path = os.path.join(reports, f"{window}.power")
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    text = open(path).read()
    groups = dict((name, float(total)) for name, total in
                  re.findall(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M))
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    missing = re.search(r"^unannotated\s+(\d+)", text, re.M)
    if "Total" not in groups or "Macro" not in groups or not annotated or not missing:
        sys.exit(f"{path}: no power table or no annotation counts")
    pins = int(annotated.group(1)) + int(missing.group(1))
    added, _ = sram_correction(text, path, energies)
    leakage = re.search(r"^Total\s+\S+\s+\S+\s+(\S+)\s+\S+", text, re.M)
    spares = [(owner, int(count), float(watts) * 1e6)
              for owner, count, watts in re.findall(r"^SPARE_LEAKAGE (\S+) (\d+) (\S+)$", text, re.M)]
    if not leakage or not spares:
        sys.exit(f"{path}: no total leakage or no spare cell leakage")
    return {
        "total": groups["Total"] * 1e3 + added,
        "sram": groups["Macro"] * 1e3 + added,
        "cells": (groups["Total"] - groups["Macro"]) * 1e3,
        "added": added,
        "annotated": int(annotated.group(1)) / pins,
        "leakage": float(leakage.group(1)) * 1e6,
        "spares": spares,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--reports", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--min-annotated", type=float, default=0.95)
    parser.add_argument("--sram-libs", nargs="+", required=True, help="Liberty of the SRAMs at the corner of the reports")
    parser.add_argument("--checks", choices=["targets", "peak"], required=True,
                        help="the targets of idle and one-channel power, or full load as the peak")
    args = parser.parse_args()
    energies = dict(clock_energies(path) for path in args.sram_libs)
    power = {window: read(args.reports, window, energies) for window in WINDOWS}
    full = power["full_load"]
    # The grid is signed off at 1.25 times full load, so no phase may draw more.
    if args.checks == "targets":
        checks = [
            ("idle standard-cell power at most 15% of full load's",
             power["idle"]["cells"], 0.15 * full["cells"]),
            ("one channel at most 40% of full-load total power",
             power["one_channel"]["total"], 0.40 * full["total"]),
        ]
    else:
        checks = [
            ("report sweep at most full-load total power",
             power["sweep"]["total"], full["total"]),
            ("clear pass at most full-load total power",
             power["clear"]["total"], full["total"]),
        ]

    lines = ["Power at the typical corner (1.2 V, 25 C), final netlists with extracted parasitics", ""]
    lines.append(f"{'window':26} {'cells mW':>10} {'SRAMs mW':>10} {'total mW':>10} {'of full':>8} {'annotated':>10} "
                 f"{'SRAM added':>11}")
    for window in WINDOWS:
        item = power[window]
        lines.append(f"{LABELS[window]:26} {item['cells']:10.3f} {item['sram']:10.3f} {item['total']:10.3f} "
                     f"{item['total'] / full['total']:8.1%} {item['annotated']:10.1%} {item['added']:11.3f}")
    lines.append("")
    lines.append("SRAM added: access energy that the power tool missed because it took the enables as independent.")
    lines.append("")
    lines.append("Leakage of the spare cells in the full-load window, the top's own and each partition copy's:")
    lines.append(f"{'level':26} {'cells':>10} {'uW':>10}")
    for owner, count, microwatts in full["spares"]:
        label = "elnath_rcu, top's own" if owner == "elnath_rcu" else f"rcu_channel, {owner}"
        lines.append(f"{label:26} {count:10d} {microwatts:10.4f}")
    spare_leakage = sum(item[2] for item in full["spares"])
    lines.append(f"{'all spares':26} {sum(item[1] for item in full['spares']):10d} {spare_leakage:10.4f}  "
                 f"{spare_leakage / full['leakage']:.2%} of {full['leakage']:.3f} uW leakage")
    lines.append("")
    failed = 0
    for name, value, limit in checks:
        verdict = "PASS" if value <= limit else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"{verdict}  {name}: {value:.3f} mW, limit {limit:.3f} mW")
    for window in WINDOWS:
        if power[window]["annotated"] < args.min_annotated:
            failed += 1
            lines.append(f"FAIL  {window}: {power[window]['annotated']:.1%} of pins have simulated activity, "
                         f"below {args.min_annotated:.0%}")
    lines.append("")
    lines.append(f"POWER {args.checks.upper()} {'FAIL' if failed else 'PASS'}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
