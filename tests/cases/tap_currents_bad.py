#!/usr/bin/env python3
"""Bad inputs for the tap current check, made from one good grid analysis of the top."""
import argparse
import os

parser = argparse.ArgumentParser()
parser.add_argument("--taps", required=True)
parser.add_argument("--analysis", required=True, help="folder of the good analysis")
parser.add_argument("--nets", nargs=2, required=True, metavar=("POWER", "GROUND"))
parser.add_argument("--out", required=True)
args = parser.parse_args()
power, ground = args.nets

# tap pins are 10 x 8 um
HALF_WIDTH = 5.0
HALF_HEIGHT = 4.0

taps = [line.split() for line in open(args.taps) if line.strip()]


def inside(tap, layer, x, y):
    return layer == tap[2] and abs(float(x) - float(tap[3])) <= HALF_WIDTH and abs(float(y) - float(tap[4])) <= HALF_HEIGHT


def leaves(tap, line):
    fields = line.strip().split(",")
    return inside(tap, *fields[0:3]) != inside(tap, *fields[3:6])


def rescale(line, factor):
    fields = line.rstrip("\n").split(",")
    return ",".join(fields[:6] + [f"{float(fields[6]) * factor:.3e}"]) + "\n"


def case(name, expected, changed):
    """A case folder: the changed files written, the others linked to the good ones."""
    folder = os.path.join(args.out, name)
    os.makedirs(folder)
    for file in ["taps.txt"] + [f"{net}.{kind}" for net in args.nets for kind in ("current.csv", "log")]:
        if file in changed:
            if changed[file] is not None:
                open(os.path.join(folder, file), "w").writelines(changed[file])
            continue
        source = args.taps if file == "taps.txt" else os.path.join(args.analysis, file)
        os.symlink(os.path.abspath(source), os.path.join(folder, file))
    open(os.path.join(folder, "expected"), "w").write(expected + "\n")


currents = {net: open(os.path.join(args.analysis, f"{net}.current.csv")).readlines() for net in args.nets}
power_taps = [tap for tap in taps if tap[0] == power]
ground_taps = [tap for tap in taps if tap[0] == ground]

# every power tap at half its current
case("halved", f"{power}: taps carry", {f"{power}.current.csv": [
    rescale(line, 0.5) if index and any(leaves(tap, line) for tap in power_taps) else line
    for index, line in enumerate(currents[power])]})

# one ground tap 3% low, which moves the rail's sum by about 0.3%
case("low", f"{ground}: taps carry", {f"{ground}.current.csv": [
    rescale(line, 0.97) if index and leaves(ground_taps[0], line) else line
    for index, line in enumerate(currents[ground])]})

# a power tap 10 um east of its pin
moved = power_taps[2]
case("moved", f"no {power} pin", {"taps.txt": [
    " ".join(tap[:3] + [f"{float(tap[3]) + 10:.2f}", tap[4]] if tap is moved else tap) + "\n" for tap in taps]})

# a power tap whose segments the analysis did not write
case("silent", "no segment leaves the", {f"{power}.current.csv": [
    line for index, line in enumerate(currents[power]) if not index or not leaves(power_taps[0], line)]})

# a cut line, a missing file and an analysis that stopped
cut = currents[ground][:]
cut[len(cut) // 2] = cut[len(cut) // 2].rsplit(",", 1)[0] + "\n"
case("unparsed", "does not parse", {f"{ground}.current.csv": cut})
case("missing", f"{ground}.current.csv is missing", {f"{ground}.current.csv": None})
log = open(os.path.join(args.analysis, f"{power}.log")).readlines()
case("unfinished", "did not finish", {f"{power}.log": [line for line in log if line.strip() != "IR FINISHED"]})
