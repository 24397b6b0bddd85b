#!/usr/bin/env python3
"""Power maps of the partition and the top for the grid analysis, from the
power of every instance in one activity window.

The SRAM access energy that the power tool misses (see check_power.py) is
added to each SRAM. The partition's map takes each instance at its highest
power over the placed channels, so one run covers all four. The top's map
has its own instances and each channel as one instance at that channel's
total, which its supply pins draw.
"""
import argparse
import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_power  # noqa: E402

GROUPS = ("cells", "clock", "sram")


def load(instances, report, sram_libs, sram_added=True):
    """Instance power in W, as {level: {name: (cell, group, watts)}}, the top under ''."""
    for path in (instances, report):
        if not os.path.exists(path):
            sys.exit(f"{path} is missing")
    energies = dict(check_power.clock_energies(path) for path in sram_libs)
    _, added = check_power.sram_correction(open(report).read(), report, energies)
    levels = {}
    rows = 0
    with open(instances) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            rows += 1
            name = row["instance"]
            if row["group"] not in GROUPS:
                sys.exit(f"{instances}: unknown group {row['group']} of {name}")
            watts = float(row["total_w"])
            if sram_added and name in added:
                watts += added.pop(name) * 1e-3
            owner, _, leaf = name.rpartition("/")
            levels.setdefault(owner, {})[leaf] = (row["cell"], row["group"], watts)
    if rows == 0:
        sys.exit(f"{instances}: no instances")
    if sram_added and added:
        sys.exit(f"{report}: SRAM {sorted(added)[0]} is not in {instances}")
    return levels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True, help="instance power of the window (ir_instances.tcl)")
    parser.add_argument("--report", required=True, help="power report of the window, with its SRAM_PIN lines")
    parser.add_argument("--sram-libs", nargs="+", required=True)
    parser.add_argument("--channels", nargs="+", required=True)
    parser.add_argument("--partition", required=True, help="map of the partition, written")
    parser.add_argument("--top", required=True, help="map of the top, written")
    args = parser.parse_args()

    levels = load(args.instances, args.report, args.sram_libs)
    strays = sorted(set(levels) - set(args.channels) - {""})
    if strays:
        sys.exit(f"{args.instances}: instances under {strays[0]}, which is neither the top nor a channel")
    for channel in args.channels:
        if channel not in levels:
            sys.exit(f"{args.instances}: no instance of {channel}")

    highest = {}
    for channel in args.channels:
        for name, (_, _, watts) in levels[channel].items():
            highest[name] = max(highest.get(name, 0.0), watts)
    with open(args.partition, "w") as out:
        for name in sorted(highest):
            out.write(f"{name}\t{highest[name]:.6e}\n")

    with open(args.top, "w") as out:
        for name, (_, _, watts) in sorted(levels[""].items()):
            if name in args.channels:
                sys.exit(f"{args.instances}: {name} is a leaf, not a channel")
            out.write(f"{name}\t{watts:.6e}\n")
        for channel in args.channels:
            out.write(f"{channel}\t{sum(item[2] for item in levels[channel].values()):.6e}\n")


if __name__ == "__main__":
    main()
