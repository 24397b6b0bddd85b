#!/usr/bin/env python3
"""Bad power maps for the grid checks, made from the full-load maps: without
the added SRAM access energy, at twice and six times the load, and with one
channel left out."""
import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import ir_maps  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--maps", required=True, help="folder of the full-load maps")
parser.add_argument("--instances", required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--sram-libs", nargs="+", required=True)
parser.add_argument("--channels", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def read(level):
    path = os.path.join(args.maps, f"{level}.map")
    return [(name, float(watts)) for name, watts in (line.split("\t") for line in open(path) if line.strip())]


def write(case, level, entries):
    os.makedirs(os.path.join(args.out, case), exist_ok=True)
    with open(os.path.join(args.out, case, f"{level}.map"), "w") as out:
        out.writelines(f"{name}\t{watts:.6e}\n" for name, watts in entries)


good = {level: read(level) for level in ("rcu_channel", "elnath_rcu")}
for factor, case in ((2, "doubled"), (6, "sixfold")):
    for level, entries in good.items():
        write(case, level, [(name, watts * factor) for name, watts in entries])

# SRAM energy left out, as the power tool alone counts it
levels = ir_maps.load(args.instances, args.report, args.sram_libs, sram_added=False)
highest = {}
for channel in args.channels:
    for name, (_, _, watts) in levels[channel].items():
        highest[name] = max(highest.get(name, 0.0), watts)
write("no_sram", "rcu_channel", sorted(highest.items()))
write("no_sram", "elnath_rcu", [(name, item[2]) for name, item in sorted(levels[""].items())] +
      [(channel, sum(item[2] for item in levels[channel].values())) for channel in args.channels])

# the first channel has no power at the top
write("missing", "rcu_channel", good["rcu_channel"])
write("missing", "elnath_rcu", [entry for entry in good["elnath_rcu"] if entry[0] != args.channels[0]])
