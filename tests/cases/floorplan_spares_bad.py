#!/usr/bin/env python3
"""Bad spare clusters for the floorplan check, made by editing a copy of a
level's DEF. Each case goes to OUT/NAME.def with the line that the check
must print for it in OUT/NAME.expected."""
import argparse
import math
import os
import re
import sys


def statements(lines, section):
    """Index range of a DEF section and its statements as (first, last) line indices."""
    start = next((i for i, line in enumerate(lines) if re.match(rf"{section} \d+ ;", line)), None)
    if start is None:
        sys.exit(f"no {section} section")
    end = next(i for i in range(start, len(lines)) if lines[i].startswith(f"END {section}"))
    found = []
    first = None
    for i in range(start + 1, end):
        if first is None and lines[i].lstrip().startswith("- "):
            first = i
        if first is not None and lines[i].rstrip().endswith(";"):
            found.append((first, i))
            first = None
    return start, end, found


def name_of(lines, statement):
    return lines[statement[0]].split()[1]


def rewrite(lines, section, keep, edit=None, extra=()):
    """Lines with the section's statements filtered by keep(name), edited and extended."""
    start, end, found = statements(lines, section)
    body = []
    count = 0
    for statement in found:
        text = lines[statement[0]:statement[1] + 1]
        if not keep(name_of(lines, statement)):
            continue
        if edit:
            text = edit(name_of(lines, statement), text)
        body.extend(text)
        count += 1
    body.extend(extra)
    count += len(extra)
    return lines[:start] + [f"{section} {count} ;\n"] + body + lines[end:]


def clusters(lines):
    """Spare clusters as {prefix: (x, y)} of their first cell, in DEF units."""
    found = {}
    for statement in statements(lines, "COMPONENTS")[2]:
        text = " ".join(lines[statement[0]:statement[1] + 1])
        match = re.match(r"\s*- (spare_\d+)_\w+ \S+ .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", text)
        if match:
            found.setdefault(match.group(1), (int(match.group(2)), int(match.group(3))))
    if len(found) < 2:
        sys.exit(f"{len(found)} spare clusters in the DEF, at least two needed")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = open(args.def_file).readlines()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", "".join(lines[:50]), re.M).group(1))
    os.makedirs(args.out, exist_ok=True)

    # The first cluster takes the local faults. The cluster farthest from its
    # nearest neighbour is removed, which leaves its cells at least that far
    # from a spare.
    found = clusters(lines)
    first = sorted(found)[0]
    nearest = {prefix: min(math.dist(point, other) for name, other in found.items() if name != prefix)
               for prefix, point in found.items()}
    lonely = max(nearest, key=nearest.get)

    def spare(name):
        return name.startswith("spare_")

    def of_cluster(prefix):
        return lambda name: name.startswith(prefix + "_")

    def on_component(cell, change):
        return lambda name, text: change(text) if name == f"{first}_{cell}" else text

    # a net by the pin that drives it
    def on_net(driver, change):
        pin = f"( {first}_{driver[0]} {driver[1]} )"
        return lambda name, text: change(text) if pin in "".join(text) else text

    def drop_pin(pin):
        def change(text):
            kept = [line.replace(f"( {first}_{pin[0]} {pin[1]} ) ", "") for line in text]
            if kept == text:
                sys.exit(f"no pin {first}_{pin[0]} {pin[1]} on its tie net")
            return kept
        return change

    def moved(text):
        line = text[0]
        match = re.search(r"\( (-?\d+) (-?\d+) \)", line)
        x, y = int(match.group(1)), int(match.group(2))
        return [line.replace(match.group(0), f"( {x} {y + 40 * 378 * units // 100} )", 1)] + text[1:]

    cases = {}
    cases["no_spares"] = (
        rewrite(rewrite(lines, "COMPONENTS", lambda name: not spare(name)), "NETS", lambda name: not spare(name)),
        "FAIL spare_clusters         0 complete clusters")
    cases["cluster_removed"] = (
        rewrite(rewrite(lines, "COMPONENTS", lambda name: not of_cluster(lonely)(name)), "NETS",
                lambda name: not of_cluster(lonely)(name)),
        "FAIL spare_distance")
    cases["cell_moved"] = (
        rewrite(lines, "COMPONENTS", lambda name: True, on_component("nand2", moved)),
        f"{first}: cells over 2 rows")
    cases["not_fixed"] = (
        rewrite(lines, "COMPONENTS", lambda name: True,
                on_component("flop", lambda text: [line.replace("+ FIXED", "+ PLACED") for line in text])),
        f"{first}: flop is placed")
    cases["wrong_master"] = (
        rewrite(lines, "COMPONENTS", lambda name: True,
                on_component("nand2", lambda text: [line.replace(" sg13g2_nand2_1 ", " sg13g2_nand2_2 ") for line in text])),
        f"{first}: nand2 is sg13g2_nand2_2")
    cases["input_open"] = (
        rewrite(lines, "NETS", lambda name: True, on_net(("tiehi", "L_HI"), drop_pin(("nand2", "A")))),
        f"{first}: nand2/A on nothing")
    cases["output_used"] = (
        rewrite(lines, "NETS", lambda name: True, on_net(("tiehi", "L_HI"), drop_pin(("nor2", "A"))),
                [f"    - {first}_used ( {first}_nand2 Y ) ( {first}_nor2 A ) + USE SIGNAL ;\n"]),
        f"nand2/Y drives {first}_nor2/A")

    for name, (text, expected) in cases.items():
        if text == lines:
            sys.exit(f"case {name} left the DEF as it was")
        open(os.path.join(args.out, f"{name}.def"), "w").writelines(text)
        open(os.path.join(args.out, f"{name}.expected"), "w").write(expected + "\n")
        print(f"{name}: {expected}")
    print(f"local faults on {first}, {lonely} removed ({nearest[lonely] / units:.1f} um from the nearest cluster)")


if __name__ == "__main__":
    main()
