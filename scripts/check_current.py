#!/usr/bin/env python3
"""Supply current density against the technology LEF's DC limits.

The grid analysis writes the current of every segment and via of a supply
net (NET.current.csv, amperes at full-load power). A wire segment is
measured against DCCURRENTDENSITY (mA per um of width) times the width of the
supply wire that holds it in the routed DEF. A via is measured against the
cut layer's value, which the LEF gives in mA per square um of cut, times the
area of all cuts of the via placed there, with the currents of all segments
inside that via summed. Where the DEF has no wire or via at a segment (macro
and cell pins, for one), the layer's minimum width or a single cut is taken,
which can only overstate the density.

The worst of each layer is also given by region of the level, from its
macros: in a partition the SRAM column (west of the SRAMs' east edge) and
the east region, at the top over the partitions and in the spine and
channels.
"""
import argparse
import bisect
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--currents", required=True, help="folder of the grid analysis of one level")
parser.add_argument("--nets", nargs="+", required=True)
parser.add_argument("--def", dest="definition", required=True, help="routed layout of the level")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--scale", type=float, required=True, help="current scale, 1.25 for 1.25 x full load")
parser.add_argument("--share", type=float, required=True, help="allowed fraction of the DC limit")
parser.add_argument("--out", required=True)
parser.add_argument("--macro-lef", nargs="+", required=True, help="LEF views of the level's macros")
parser.add_argument("--regions", choices=("column", "spine"), required=True,
                    help="column: SRAM column and east region; spine: over the partitions, and the rest")
parser.add_argument("--partition", help="the partition's macro, for the spine's regions")
args = parser.parse_args()

# macro sizes
sizes = {}
for path in args.macro_lef:
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
    macro = None
    for line in open(path):
        words = line.replace(";", " ").split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[macro] = (float(words[1]), float(words[3]))
if not sizes:
    sys.exit("no macro size in " + " ".join(args.macro_lef))
if args.regions == "spine" and args.partition not in sizes:
    sys.exit(f"no LEF view of the partition {args.partition}")

# technology: layer order, minimum widths, DC limits, fixed vias
routing = []
cuts = {}
limits = {}
min_width = {}
lef_vias = {}
layer = None
via = None
for line in open(args.tech_lef):
    words = line.replace(";", " ").split()
    if not words:
        continue
    if words[0] == "LAYER" and via is None:
        layer = words[1]
    elif words[0] == "VIA" and len(words) > 1:
        via = words[1]
        lef_vias[via] = {"rects": {}}
    elif words[0] == "END" and len(words) > 1 and words[1] in (layer, via):
        layer = None if words[1] == layer else layer
        via = None if words[1] == via else via
    elif via is not None:
        if words[0] == "LAYER":
            lef_vias[via]["current"] = words[1]
        elif words[0] == "RECT":
            x1, y1, x2, y2 = map(float, words[1:5])
            lef_vias[via]["rects"].setdefault(lef_vias[via]["current"], []).append(abs(x2 - x1) * abs(y2 - y1))
    elif layer is not None:
        if words[0] == "TYPE" and words[1] == "ROUTING":
            routing.append(layer)
        elif words[0] == "TYPE" and words[1] == "CUT":
            cuts[layer] = len(routing)
        elif words[0] == "WIDTH" and len(words) == 2 and layer not in min_width:
            min_width[layer] = float(words[1])
        elif words[0] == "DCCURRENTDENSITY" and words[1] == "AVERAGE":
            limits[layer] = float(words[2])
cut_between = {}
for cut, above in cuts.items():
    if 0 < above < len(routing):
        cut_between[(routing[above - 1], routing[above])] = cut

# routed layout: its units, generated vias and supply wires
definition = args.definition
if not os.path.exists(definition):
    sys.exit(f"{definition} is missing")
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
def_vias = {}
section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
for entry in (section.group(1).split(";") if section else []):
    name = re.search(r"-\s+(\S+)", entry)
    if not name:
        continue
    size = re.search(r"\+ CUTSIZE (\d+) (\d+)", entry)
    layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", entry)
    rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
    spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", entry)
    enclosure = re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry)
    if size and layers:
        rows, columns = (int(rowcol.group(1)), int(rowcol.group(2))) if rowcol else (1, 1)
        gap_x, gap_y = (int(spacing.group(1)), int(spacing.group(2))) if spacing else (0, 0)
        reach_x = max(int(enclosure.group(1)), int(enclosure.group(3))) if enclosure else 0
        reach_y = max(int(enclosure.group(2)), int(enclosure.group(4))) if enclosure else 0
        half_x = (columns * int(size.group(1)) + (columns - 1) * gap_x + 2 * reach_x) / 2 / units
        half_y = (rows * int(size.group(2)) + (rows - 1) * gap_y + 2 * reach_y) / 2 / units
        def_vias[name.group(1)] = (layers.group(2), rows * columns, int(size.group(1)) * int(size.group(2)) / units ** 2,
                                   half_x, half_y)
    else:
        rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        areas = [abs(int(x2) - int(x1)) * abs(int(y2) - int(y1)) / units ** 2
                 for rect_layer, x1, y1, x2, y2 in rects if rect_layer in cuts]
        if areas:
            half_x = max(max(abs(int(x1)), abs(int(x2))) for _, x1, _, x2, _ in rects) / units
            half_y = max(max(abs(int(y1)), abs(int(y2))) for _, _, y1, _, y2 in rects) / units
            cut_layer = next(rect[0] for rect in rects if rect[0] in cuts)
            def_vias[name.group(1)] = (cut_layer, len(areas), min(areas), half_x, half_y)
for name, item in lef_vias.items():
    for rect_layer, areas in item["rects"].items():
        if rect_layer in cuts and name not in def_vias:
            def_vias[name] = (rect_layer, len(areas), min(areas), 0.0, 0.0)

smallest_cut = {}
for cut_layer, _, area, _, _ in def_vias.values():
    smallest_cut[cut_layer] = min(smallest_cut.get(cut_layer, area), area)

# placed macros and the level's regions
macros = []
section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+)\s+(?:\+ SOURCE \S+ )?\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)",
        section.group(1) if section else "", re.M):
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(x) / units, int(y) / units
        macros.append((master, x, y, x + width, y + height))
if not macros:
    sys.exit(f"{definition}: no macro of " + " ".join(sorted(sizes)))
column_edge = max(box[3] for box in macros)


def region(x, y):
    if args.regions == "column":
        return "column" if x <= column_edge else "east"
    for master, x0, y0, x1, y1 in macros:
        if master == args.partition and x0 <= x <= x1 and y0 <= y <= y1:
            return "partitions"
    return "spine"


special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
if not special:
    sys.exit(f"{definition}: no SPECIALNETS")


def supply_shapes(net):
    """Wires as (layer, horizontal, centre, low, high, width), vias as (cut, x, y, cuts, area, half x, half y)."""
    body = re.search(r"^\s*- " + re.escape(net) + r"\b(.*?)(?=^\s*- |\Z)", special.group(1), re.S | re.M)
    if not body:
        sys.exit(f"{definition}: no special net {net}")
    wires = []
    vias = []
    for part in re.split(r"\+ ROUTED|\bNEW\b", body.group(1))[1:]:
        words = part.split()
        wire_layer, width = words[0], int(words[1]) / units
        points = []
        previous = (None, None)
        for x, y, tail in re.findall(r"\( (\S+) (\S+)(?: \d+)? \)(?:\s+([A-Za-z_][\w$]*))?", part):
            x = previous[0] if x == "*" else float(x) / units
            y = previous[1] if y == "*" else float(y) / units
            previous = (x, y)
            points.append((x, y))
            if tail in def_vias:
                cut, count, area, half_x, half_y = def_vias[tail]
                vias.append((cut, x, y, count, area, half_x, half_y))
        for (x1, y1), (x2, y2) in zip(points, points[1:]):
            if width <= 0:
                continue
            if y1 == y2:
                wires.append((wire_layer, True, y1, min(x1, x2) - width / 2, max(x1, x2) + width / 2, width))
            elif x1 == x2:
                wires.append((wire_layer, False, x1, min(y1, y2) - width / 2, max(y1, y2) + width / 2, width))
    return wires, vias


def width_of(index, wire_layer, x0, y0, x1, y1):
    """Narrowest wire of the layer that holds the segment, or None."""
    best = None
    horizontal = abs(y1 - y0) < 1e-6 and abs(x1 - x0) > 1e-6
    vertical = abs(x1 - x0) < 1e-6 and abs(y1 - y0) > 1e-6
    for is_horizontal in (True, False):
        if (horizontal and not is_horizontal) or (vertical and is_horizontal):
            continue
        centres, entries, reach = index.get((wire_layer, is_horizontal), ([], [], 0.0))
        across = (y0, y1) if is_horizontal else (x0, x1)
        along = (x0, x1) if is_horizontal else (y0, y1)
        low = bisect.bisect_left(centres, min(across) - reach)
        high = bisect.bisect_right(centres, max(across) + reach)
        for _, _, centre, start, end, width in entries[low:high]:
            if (abs(across[0] - centre) <= width / 2 + 1e-4 and abs(across[1] - centre) <= width / 2 + 1e-4
                    and start - 1e-4 <= min(along) and max(along) <= end + 1e-4):
                best = width if best is None else min(best, width)
    return best


def via_at(grid, cut, x, y):
    """The placed via of a cut layer whose extent holds the point, or None."""
    for via in grid.get((cut, int(x // 10), int(y // 10)), []):
        if abs(x - via[1]) <= via[5] + 0.01 and abs(y - via[2]) <= via[6] + 0.01:
            return via
    return None


files = [os.path.join(args.currents, f"{net}.current.csv") for net in args.nets]
for path in files:
    if not os.path.exists(path):
        sys.exit(f"{path} is missing")
lines = [f"Supply current density at {args.scale:g} x the workload's current, limit {args.share:.0%} of the DC limit", ""]
failed = 0
for path in files:
    net = os.path.basename(path).split(".")[0]
    wires, vias = supply_shapes(net)
    index = {}
    for wire in wires:
        index.setdefault((wire[0], wire[1]), []).append(wire)
    for key, entries in index.items():
        entries.sort(key=lambda wire: wire[2])
        index[key] = ([wire[2] for wire in entries], entries, max(wire[5] for wire in entries) / 2)
    grid = {}
    for via in vias:
        for cell_x in range(int((via[1] - via[5]) // 10), int((via[1] + via[5]) // 10) + 1):
            for cell_y in range(int((via[2] - via[6]) // 10), int((via[2] + via[6]) // 10) + 1):
                grid.setdefault((via[0], cell_x, cell_y), []).append(via)
    through = {}

    worst = {}
    regional = {}
    guessed = {}

    def record(name, ratio, milliamps, limit, x, y):
        if name not in worst or ratio > worst[name][0]:
            worst[name] = (ratio, milliamps, limit, x, y)
        key = (region(x, y), name)
        if key not in regional or ratio > regional[key][0]:
            regional[key] = (ratio, milliamps, limit, x, y)

    rows = 0
    with open(path) as handle:
        for row in csv.reader(handle):
            if not row or row[0].startswith("Node0"):
                continue
            rows += 1
            layer0, x0, y0, layer1, x1, y1, current = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
            milliamps = abs(current) * 1e3 * args.scale
            if layer0 == layer1:
                name = layer0
                if name not in limits:
                    sys.exit(f"{args.tech_lef}: no DCCURRENTDENSITY for {name}")
                width = width_of(index, name, x0, y0, x1, y1)
                if width is None:
                    guessed[name] = guessed.get(name, 0) + 1
                    width = min_width[name]
                limit = limits[name] * width
            else:
                # A via array can stand as several resistors, so its current is summed first.
                name = cut_between.get((layer0, layer1)) or cut_between.get((layer1, layer0))
                if name is None or name not in limits:
                    sys.exit(f"{path}: no cut layer with a DC limit between {layer0} and {layer1}")
                placed = (via_at(grid, name, x0, y0) or via_at(grid, name, x1, y1)
                          or via_at(grid, name, (x0 + x1) / 2, (y0 + y1) / 2))
                if placed is None:
                    guessed[name] = guessed.get(name, 0) + 1
                    if name not in smallest_cut:
                        sys.exit(f"{path}: no via on {name} gives its cut size")
                    limit = limits[name] * smallest_cut[name]
                    record(name, milliamps / limit, milliamps, limit, x0, y0)
                else:
                    through[placed] = through.get(placed, 0.0) + milliamps
                continue
            record(name, milliamps / limit, milliamps, limit, x0, y0)
    if rows == 0:
        sys.exit(f"{path}: no segments")
    for (name, x, y, count, area, _, _), milliamps in through.items():
        limit = limits[name] * count * area
        record(name, milliamps / limit, milliamps, limit, x, y)

    if not worst:
        sys.exit(f"{path}: no segment was measured")
    lines.append(f"{net}: {rows} segments and vias")
    lines.append(f"  {'layer':10} {'worst mA':>10} {'limit mA':>10} {'of limit':>9} {'at x, y (um)':>22} {'estimated':>10}")
    for name in sorted(worst, key=lambda item: (routing + list(cuts)).index(item) if item in routing + list(cuts) else 99):
        ratio, milliamps, limit, x, y = worst[name]
        verdict = "PASS" if ratio < args.share else "FAIL"
        failed += verdict == "FAIL"
        lines.append(f"  {name:10} {milliamps:10.4f} {limit:10.4f} {ratio:9.1%} {x:10.2f}, {y:10.2f} "
                     f"{guessed.get(name, 0):10d}  {verdict}")
    lines.append(f"  {'region':10} {'layer':10} {'worst mA':>10} {'of limit':>9} {'at x, y (um)':>22}")
    order = routing + list(cuts)
    for (place, name) in sorted(regional, key=lambda key: (key[0], order.index(key[1]) if key[1] in order else 99)):
        ratio, milliamps, limit, x, y = regional[place, name]
        lines.append(f"  {place:10} {name:10} {milliamps:10.4f} {ratio:9.1%} {x:10.2f}, {y:10.2f}")
    lines.append("")
lines.append("The estimated column counts segments whose width or cuts were not found in the DEF.")
lines.append("CURRENT FAIL" if failed else "CURRENT PASS")
open(args.out, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failed else 0)
