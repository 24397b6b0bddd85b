#!/usr/bin/env python3
"""Lists of used spare cells that do not match a fixed layout, for the
floorplan check. Each case goes to OUT/NAME/ with its list (spares_used.txt),
the text that one of the check's FAIL lines must hold (expected) and, where
the case edits the layout, a copy of the DEF (elnath_rcu.def). The case
used_listed is good: a cluster that the copy rewires, listed as used."""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from floorplan_spares_bad import rewrite  # noqa: E402

TIES = ("tielo0", "tielo1", "tiehi")


def read_list(path):
    entries = []
    for number, line in enumerate(open(path), 1):
        if re.match(r"^\s*(#.*)?$", line):
            continue
        fields = line.split()
        if len(fields) < 3 or fields[2] != f"{fields[0]}_{fields[1]}":
            sys.exit(f"{path}:{number}: not 'cluster cell instance': {line.strip()}")
        entries.append((fields[0], fields[1]))
    return entries


def cluster_cells(lines):
    """Spare cells of the layout as {cluster: [cell, ...]}."""
    found = {}
    for line in lines:
        match = re.match(r"\s*- (spare_\d+)_(\w+) sg13g2_\w+ ", line)
        if match:
            found.setdefault(match.group(1), []).append(match.group(2))
    if len(found) < 2:
        sys.exit(f"{len(found)} spare clusters in the DEF, at least two needed")
    return found


def text_of(entries):
    return "".join(f"{cluster} {cell} {cluster}_{cell}\n" for cluster, cell in entries)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--used", required=True, help="the fix's list of used spare cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = open(args.def_file).readlines()
    entries = read_list(args.used)
    clusters = cluster_cells(lines)
    used = sorted({cluster for cluster, cell in entries})
    for cluster, cell in entries:
        if cell not in clusters.get(cluster, []):
            sys.exit(f"{args.used}: {cluster}_{cell} is not in {args.def_file}")
    untouched = [cluster for cluster in sorted(clusters) if cluster not in used]
    if len(untouched) < 2:
        sys.exit("fewer than two clusters left untouched by the fix")
    other, spare = untouched[0], untouched[1]

    cases = {}

    # The first used cluster's cells named in an untouched cluster, or with
    # no cluster used, one untouched cell named
    if used:
        moved = [(other if cluster == used[0] else cluster, cell) for cluster, cell in entries]
        first_cell = next(cell for cluster, cell in entries if cluster == used[0])
    else:
        moved = [(other, "nand2")]
        first_cell = "nand2"
    cases["wrong_cluster"] = (moved, f"{other}: {first_cell} listed but untouched", None)

    # one used cell left out, and one untouched cell of a used cluster listed
    if used:
        cluster, cell = entries[-1]
        rest = entries[:-1]
        if any(name == cluster for name, _ in rest):
            expected = f"({cell} not listed)"
        else:
            expected = f"{cluster}: {cell}/"
        cases["cell_left_out"] = (rest, expected, None)
        named = [cell for name, cell in entries if name == used[0]]
        free = next(cell for cell in clusters[used[0]] if cell not in named and cell not in TIES)
        cases["untouched_listed"] = (entries + [(used[0], free)], f"{free} listed but untouched", None)

    # a line the check cannot read
    cases["unread_line"] = (None, "unread: spare_00 nand2", None)

    # An untouched cluster rewired in a copy of the layout: its NAND2 drives
    # its NOR2. Left off the list it must fail; listed, it must pass.
    pin = f"( {spare}_nor2 A ) "
    def drop(name, text):
        if name != f"{spare}_tiehi_out":
            return text
        kept = [line.replace(pin, "") for line in text]
        if kept == text:
            sys.exit(f"no pin {pin.strip()} on {name}")
        return kept
    rewired = rewrite(lines, "NETS", lambda name: True, drop,
                      [f"    - {spare}_used ( {spare}_nand2 Y ) ( {spare}_nor2 A ) + USE SIGNAL ;\n"])
    cases["used_unlisted"] = (entries, f"nand2/Y drives {spare}_nor2/A", rewired)
    cases["used_listed"] = (entries + [(spare, "nand2"), (spare, "nor2")], "", rewired)

    for name, (listed, expected, layout) in cases.items():
        folder = os.path.join(args.out, name)
        os.makedirs(folder, exist_ok=True)
        text = text_of(entries) + "spare_00 nand2\n" if listed is None else text_of(listed)
        open(os.path.join(folder, "spares_used.txt"), "w").write(text)
        open(os.path.join(folder, "expected"), "w").write(expected + "\n" if expected else "")
        if layout is not None:
            open(os.path.join(folder, "elnath_rcu.def"), "w").writelines(layout)
        print(f"{name}: {expected or 'must pass'}")
    print(f"{len(entries)} cells of {len(used)} clusters used; {other} and {spare} untouched")


if __name__ == "__main__":
    main()
