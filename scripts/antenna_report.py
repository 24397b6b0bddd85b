#!/usr/bin/env python3
"""Antenna report from the KLayout antenna deck's marker database."""

import argparse
import math
import re
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]

# property that the deck compares with the limit, by rule
RATIO_OF_RULE = {}
for metal, ratio in zip(METALS, METAL_SUMS):
    RATIO_OF_RULE[f"Ant.b_{metal}"] = ratio
    RATIO_OF_RULE[f"Ant.e_{metal}"] = ratio
for via, ratio in zip(VIAS, VIA_SUMS):
    RATIO_OF_RULE[f"Ant.d_{via}"] = ratio
    RATIO_OF_RULE[f"Ant.f_{via}"] = ratio

# Every rule of the deck must have its category, or the run did not finish.
EXPECTED_RULES = ["Ant.a", "Ant.c", *RATIO_OF_RULE, "Ant.g", "Ant.h", "Ant.i"]

PAIR = re.compile(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?),(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)")
PROPERTY = re.compile(r"^\[#([^\]]+)\]\s*float:\s*(\S+)$")
LIMIT = re.compile(r"(\d+(?:\.\d+)?)\.?\s*$")


class ReportError(Exception):
    pass


def parse_trans(text):
    """KLayout's DCplxTrans string ("m90 *1 3715.68,1009.26") as a function on points."""
    fields = text.split()
    code = fields[0]
    magnification = 1.0
    displacement = (0.0, 0.0)
    for field in fields[1:]:
        if field.startswith("*"):
            magnification = float(field[1:])
        else:
            x, y = field.split(",")
            displacement = (float(x), float(y))
    angle = math.radians(float(code[1:]))
    if code[0] == "r":
        matrix = (math.cos(angle), -math.sin(angle), math.sin(angle), math.cos(angle))
    elif code[0] == "m":
        matrix = (math.cos(2 * angle), math.sin(2 * angle), math.sin(2 * angle), -math.cos(2 * angle))
    else:
        raise ReportError(f"unknown transformation {text!r}")

    def apply(point):
        x, y = point
        return (magnification * (matrix[0] * x + matrix[1] * y) + displacement[0],
                magnification * (matrix[2] * x + matrix[3] * y) + displacement[1])

    return apply


def unquote(name):
    return name[1:-1] if len(name) >= 2 and name[0] == name[-1] == "'" else name


def read_database(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise ReportError(f"cannot read {path}: {error}") from error
    if root.tag != "report-database":
        raise ReportError(f"{path} is not a marker database")

    top = (root.findtext("top-cell") or "").strip()
    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        match = LIMIT.search(category.findtext("description") or "")
        limits[name] = float(match.group(1)) if match else None

    # Only one placement of a cell is kept in the database, as an example.
    parents = {}
    for cell in root.findall("cells/cell"):
        refs = [(ref.findtext("parent"), ref.findtext("trans")) for ref in cell.findall("references/ref")]
        parents[cell.findtext("name")] = refs

    markers = []
    for item in root.findall("items/item"):
        rule = unquote((item.findtext("category") or "").strip())
        cell = (item.findtext("cell") or "").strip()
        points = []
        properties = {}
        for value in item.findall("values/value"):
            text = (value.text or "").strip()
            found = PROPERTY.match(text)
            if found:
                properties[found.group(1)] = float(found.group(2))
            elif ":" in text:
                points += [(float(x), float(y)) for x, y in PAIR.findall(text.split(":", 1)[1])]
        if not points:
            raise ReportError(f"marker of {rule} in {cell} has no shape")
        markers.append({"rule": rule, "cell": cell, "points": points, "properties": properties})
    return top, limits, parents, markers


def to_top(cell, points, parents, top):
    """Points of a marker in the top cell's coordinates, through the recorded placements."""
    seen = set()
    while cell != top:
        refs = parents.get(cell) or []
        if not refs or cell in seen:
            return None
        seen.add(cell)
        parent, trans = refs[0]
        apply = parse_trans(trans)
        points = [apply(point) for point in points]
        cell = parent
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", type=Path)
    parser.add_argument("report", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", default="")
    parser.add_argument("--status", type=int, default=0, help="exit status of the KLayout run")
    parser.add_argument("--log", type=Path, help="KLayout's log, searched for errors")
    parser.add_argument("--seconds", default="")
    args = parser.parse_args()

    lines = [f"Antenna check of {args.level}", f"layout: {args.gds}"]
    if args.seconds:
        lines.append(f"run time: {args.seconds} s")

    def finish(verdict, code):
        lines.append(verdict)
        args.report.write_text("\n".join(lines) + "\n")
        print("\n".join(lines[-40:]))
        return code

    if args.status != 0:
        return finish(f"FAIL: KLayout exited with status {args.status}", 2)
    # KLayout exits 0 after an error in saving the database.
    if args.log is not None:
        try:
            errors = [line for line in args.log.read_text(errors="replace").splitlines() if line.startswith("ERROR:")]
        except OSError as error:
            return finish(f"FAIL: cannot read {args.log}: {error}", 2)
        if errors:
            lines.extend(errors[:5])
            return finish(f"FAIL: KLayout reported {len(errors)} errors", 2)
    if not args.database.is_file():
        return finish(f"FAIL: KLayout wrote no marker database ({args.database})", 2)
    try:
        top, limits, parents, markers = read_database(args.database)
        missing = [rule for rule in EXPECTED_RULES if rule not in limits]
        if missing:
            raise ReportError(f"rules missing from the database: {' '.join(missing)}")
        if top != args.level:
            raise ReportError(f"database top cell is {top!r}, not {args.level!r}")
        rows = []
        for marker in markers:
            ratio = marker["properties"].get(RATIO_OF_RULE.get(marker["rule"], ""))
            placed = to_top(marker["cell"], marker["points"], parents, top)
            if placed is None:
                raise ReportError(f"no placement of cell {marker['cell']} in {top}")
            xs = [x for x, _ in placed]
            ys = [y for _, y in placed]
            rows.append((marker["rule"], ratio, limits.get(marker["rule"]), marker["cell"],
                         (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2))
    except (ReportError, ValueError) as error:
        return finish(f"FAIL: {error}", 2)

    lines.append(f"rules checked: {len(limits)}")
    if rows:
        lines.append("")
        lines.append(f"{'rule':<18}{'ratio':>10}{'limit':>9}  {'x um':>10}{'y um':>10}  cell")
        for rule, ratio, limit, cell, x, y in sorted(rows, key=lambda row: (row[0], row[4], row[5])):
            ratio_text = f"{ratio:.1f}" if ratio is not None else "-"
            limit_text = f"{limit:g}" if limit is not None else "-"
            lines.append(f"{rule:<18}{ratio_text:>10}{limit_text:>9}  {x:>10.3f}{y:>10.3f}  {cell}")
        lines.append("")
        lines.append("Markers by rule")
        for rule, count in sorted(Counter(row[0] for row in rows).items()):
            lines.append(f"  {rule:<18}{count}")
        lines.append("Places are marker centres in the top cell. A marker in a cell that is placed more than once"
                     " is shown at one of its placements.")
        return finish(f"FAIL: {len(rows)} antenna markers", 1)
    return finish("PASS: no antenna markers", 0)


if __name__ == "__main__":
    sys.exit(main())
