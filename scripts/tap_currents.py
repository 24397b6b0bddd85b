#!/usr/bin/env python3
"""Current through each supply tap of the top, from the grid analysis's segment currents."""
import argparse
import csv
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--taps", required=True, help="net, edge, layer, x, y of every tap centre")
parser.add_argument("--def", dest="definition", required=True, help="the layout the analysis was solved on")
parser.add_argument("--analysis", required=True, help="folder with NET.current.csv and NET.log of one window")
parser.add_argument("--nets", nargs="+", required=True)
parser.add_argument("--supply", type=float, required=True, help="supply voltage in V")
parser.add_argument("--tolerance-pct", type=float, required=True)
parser.add_argument("--report", required=True)
parser.add_argument("--table", required=True, help="RST list-table for the integration notes")
args = parser.parse_args()

EPSILON = 1e-4


def fail(message):
    sys.exit(f"tap_currents: {message}")


def need(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    return path


# taps
taps = []
with open(need(args.taps)) as handle:
    for number, line in enumerate(handle, 1):
        words = line.split()
        if not words:
            continue
        try:
            net, edge, layer, x, y = words
            taps.append({"net": net, "edge": edge, "layer": layer, "x": float(x), "y": float(y)})
        except ValueError:
            fail(f"{args.taps}:{number} does not parse: {line.strip()}")
for tap in taps:
    if tap["net"] not in args.nets:
        fail(f"{args.taps}: tap of {tap['net']}, which is not among {' '.join(args.nets)}")
for net in args.nets:
    if not any(tap["net"] == net for tap in taps):
        fail(f"{args.taps}: no tap of {net}")

# supply pins of the layout
text = open(need(args.definition)).read()
units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
pins_section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
if not units or not pins_section:
    fail(f"{args.definition}: no UNITS or PINS section")
units = float(units.group(1))
orient = {"N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
          "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x)}
token = re.compile(r"\+ LAYER (\S+)(?: \+ \S+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)"
                   r"|\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)|\+ POLYGON")
pins = []
for entry in re.split(r"^\s*- ", pins_section.group(1), flags=re.M)[1:]:
    net = re.search(r"\+ NET (\S+)", entry)
    if not net or net.group(1) not in args.nets:
        continue
    pending = []
    for match in token.finditer(entry):
        if match.group(0) == "+ POLYGON":
            fail(f"{args.definition}: a polygon pin of {net.group(1)}, which this script does not read")
        if match.group(1):
            pending.append((match.group(1), *(int(value) for value in match.group(2, 3, 4, 5))))
            continue
        if match.group(8) not in orient:
            fail(f"{args.definition}: pin of {net.group(1)} in orientation {match.group(8)}")
        origin_x, origin_y = int(match.group(6)), int(match.group(7))
        for layer, x0, y0, x1, y1 in pending:
            corners = [orient[match.group(8)](x, y) for x, y in ((x0, y0), (x1, y1))]
            xs = sorted(origin_x + x for x, _ in corners)
            ys = sorted(origin_y + y for _, y in corners)
            pins.append({"net": net.group(1), "layer": layer, "box": (xs[0] / units, ys[0] / units, xs[1] / units, ys[1] / units)})
        pending = []
    if pending:
        fail(f"{args.definition}: a pin shape of {net.group(1)} without placement")


def holds(box, x, y):
    return box[0] - EPSILON <= x <= box[2] + EPSILON and box[1] - EPSILON <= y <= box[3] + EPSILON


# Every tap must stand on a pin of its net, and every pin must be a tap, so the
# boxes below are the layout's pin shapes and no source is left out.
for tap in taps:
    found = [pin for pin in pins if pin["net"] == tap["net"] and pin["layer"] == tap["layer"]
             and holds(pin["box"], tap["x"], tap["y"])]
    if len(found) != 1:
        fail(f"no {tap['net']} pin on {tap['layer']} at ({tap['x']:g}, {tap['y']:g}) in {args.definition}"
             if not found else f"{len(found)} pins of {tap['net']} hold the tap at ({tap['x']:g}, {tap['y']:g})")
    tap["box"] = found[0]["box"]
    found[0]["tap"] = tap
for pin in pins:
    if "tap" not in pin:
        fail(f"{args.taps}: no tap on the {pin['net']} pin at {pin['box']} on {pin['layer']}")

# rail current from each analysis
rail = {}
for net in args.nets:
    path = need(os.path.join(args.analysis, f"{net}.log"))
    log = open(path).read()
    if not re.search(r"^IR FINISHED$", log, re.M):
        fail(f"{path}: the grid analysis did not finish")
    mapped = re.search(r"^MAPPED (\d+) ([0-9.eE+-]+)$", log, re.M)
    if not mapped or int(mapped.group(1)) == 0:
        fail(f"{path}: no MAPPED line with instances")
    sources = re.search(r"^SOURCES (\d+)$", log, re.M)
    count = sum(tap["net"] == net for tap in taps)
    if not sources or int(sources.group(1)) != count:
        fail(f"{path}: the analysis checked {sources.group(1) if sources else 'no'} sources against the pins, "
             f"the tap list has {count}")
    layout = re.search(r"Reading DEF file: (\S+)", log)
    if not layout or os.path.realpath(layout.group(1)) != os.path.realpath(args.definition):
        fail(f"{path}: solved on {layout.group(1) if layout else 'an unnamed layout'}, not on {args.definition}")
    rail[net] = {"watts": float(mapped.group(2)), "amperes": float(mapped.group(2)) / args.supply}

# segments leaving each tap
for tap in taps:
    tap["amperes"] = 0.0
    tap["segments"] = 0
for net in args.nets:
    path = need(os.path.join(args.analysis, f"{net}.current.csv"))
    own = [tap for tap in taps if tap["net"] == net]
    layers = {tap["layer"] for tap in own}

    def tap_at(layer, x, y):
        if layer not in layers:
            return None
        return next((tap for tap in own if tap["layer"] == layer and holds(tap["box"], x, y)), None)

    rows = 0
    with open(path) as handle:
        for number, row in enumerate(csv.reader(handle), 1):
            if number == 1 and row and row[0] == "Node0 Layer":
                continue
            try:
                layer0, x0, y0, layer1, x1, y1, amperes = row
                x0, y0, x1, y1, amperes = float(x0), float(y0), float(x1), float(y1), float(amperes)
            except ValueError:
                fail(f"{path}:{number} does not parse: {','.join(row)}")
            # The solver writes magnitudes, so a sum over the pin's edge is
            # only the tap's current while nothing flows back into the pin.
            if amperes < 0:
                fail(f"{path}:{number}: negative current, where the solver writes magnitudes")
            rows += 1
            inner = tap_at(layer0, x0, y0)
            outer = tap_at(layer1, x1, y1)
            if inner is outer:
                continue
            for tap in (inner, outer):
                if tap is not None:
                    tap["amperes"] += amperes
                    tap["segments"] += 1
    if rows == 0:
        fail(f"{path}: no segments")

# report
folder = os.path.normpath(args.analysis)
lines = [f"Supply tap currents at full load (1 x, as solved), {folder}",
         f"rail current is the analysis's mapped power at {args.supply:g} V, and the taps of a rail must carry it "
         f"within {args.tolerance_pct:g}%", "",
         f"{'net':5} {'edge':6} {'layer':10} {'x (um)':>9} {'y (um)':>9} {'segments':>9} {'mA':>9}"]
failed = []
for tap in taps:
    lines.append(f"{tap['net']:5} {tap['edge']:6} {tap['layer']:10} {tap['x']:9.2f} {tap['y']:9.2f} "
                 f"{tap['segments']:9d} {tap['amperes'] * 1e3:9.3f}")
    if tap["segments"] == 0:
        failed.append(f"no segment leaves the {tap['net']} tap at ({tap['x']:g}, {tap['y']:g})")
lines.append("")
for net in args.nets:
    carried = sum(tap["amperes"] for tap in taps if tap["net"] == net)
    offset = 100.0 * (carried - rail[net]["amperes"]) / rail[net]["amperes"]
    verdict = "PASS" if abs(offset) <= args.tolerance_pct else "FAIL"
    highest = max((tap for tap in taps if tap["net"] == net), key=lambda tap: tap["amperes"])
    lines.append(f"{net}: taps carry {carried * 1e3:.3f} mA, rail {rail[net]['amperes'] * 1e3:.3f} mA "
                 f"({rail[net]['watts'] * 1e3:.3f} mW), {offset:+.4f}%  {verdict}; highest tap "
                 f"{highest['amperes'] * 1e3:.3f} mA ({highest['edge']}, x = {highest['x']:g})")
    if verdict == "FAIL":
        failed.append(f"{net}: taps carry {carried * 1e3:.3f} mA against the rail's {rail[net]['amperes'] * 1e3:.3f} mA, "
                      f"{offset:+.4f}% beyond {args.tolerance_pct:g}%")
lines += [f"FAIL: {reason}" for reason in failed]
lines.append("TAPS FAIL" if failed else "TAPS PASS")
os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
open(args.report, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

# table for the integration notes, one column a rail and edge
columns = []
for tap in taps:
    if (tap["net"], tap["edge"]) not in columns:
        columns.append((tap["net"], tap["edge"]))
places = sorted({tap["x"] for tap in taps})
table = [f".. Generated by scripts/tap_currents.py from {folder}, do not edit.", "",
         ".. list-table::", "   :header-rows: 1", "", "   * - Tap x (um)"]
table += [f"     - ``{net}`` {edge}" for net, edge in columns]
for x in places:
    table.append(f"   * - {x:,.2f}")
    for net, edge in columns:
        found = [tap for tap in taps if (tap["net"], tap["edge"]) == (net, edge) and tap["x"] == x]
        table.append(f"     - {sum(tap['amperes'] for tap in found) * 1e3:.2f}" if found else "     -")
table.append("   * - Edge total")
for net, edge in columns:
    table.append(f"     - {sum(tap['amperes'] for tap in taps if (tap['net'], tap['edge']) == (net, edge)) * 1e3:.2f}")
open(args.table, "w").write("\n".join(table) + "\n")

if failed:
    sys.exit("tap_currents: " + "; ".join(failed))
