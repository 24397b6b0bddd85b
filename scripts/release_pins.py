#!/usr/bin/env python3
"""The top's signal pins at their released positions.

A chip is laid out around the top's pins, so a full-layer build of the top
must put every signal pin where the released part has it.

  table  reads the released top's final DEF, checks its SHA-256 against the
         release record, and writes the pin table that the top's floorplan
         script reads (flow/elnath_rcu/release_pins.txt).
  check  compares a final DEF's signal pins with that table: the same pins,
         each on the same layer with the same rectangle. Any difference, a
         pin the DEF or the table lacks, or a line that does not parse fails.
         With --table-die, the table was written for a die of that size and
         the DEF's die may differ: its pins are then expected where the
         floorplan moves them, with the die's centre to the nearest track and
         the north edge's pins with that edge, so that edges and order stay.

  supply-table, supply-check
         the same for the supply pins (the top's TopMetal2 taps): a table
         of every port of each supply pin, written from a released final
         DEF after checking its SHA-256, and a check that a final DEF has
         exactly those ports, no more and no fewer.

Rectangles are absolute, in the DEF's database units.
"""
import math
import argparse
import hashlib
import re
import sys

PIN_START = re.compile(r"^\s*- (\S+) \+ NET (\S+)")
LAYER = re.compile(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
PLACEMENT = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")


def read_die(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", line)
            if match:
                return int(match.group(1)), int(match.group(2))
            if line.startswith("COMPONENTS "):
                break
    raise SystemExit(f"FAIL: {path}: no DIEAREA of two points from the origin")


def moved_table(pins, units, table_die, def_die, track):
    """The table's pins where the floorplan puts them on the DEF's die."""
    table_width, table_height = (round(value * units) for value in table_die)
    track = round(track * units)
    steps = (def_die[0] - table_width) / 2.0 / track
    shift_x = int(math.copysign(math.floor(abs(steps) + 0.5), steps)) * track
    shift_y = def_die[1] - table_height
    moved = {}
    for name, (layer, llx, lly, urx, ury) in pins.items():
        if ury > table_height:
            raise SystemExit(f"FAIL: pin {name} lies above the table's die")
        dy = shift_y if ury == table_height else 0
        moved[name] = (layer, llx + shift_x, lly + dy, urx + shift_x, ury + dy)
    print(f"table moved {shift_x / units:.2f} um east, north edge {shift_y / units:.2f} um north")
    return moved


def read_pins(path):
    """Signal pins of a DEF: name -> (layer, llx, lly, urx, ury)."""
    units = None
    entries = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                inside = False
            elif inside:
                if PIN_START.match(line):
                    entries.append([line])
                elif entries:
                    entries[-1].append(line)
                elif line.strip():
                    raise SystemExit(f"FAIL: {path}: line before the first pin: {line.strip()}")
    if units is None or not entries:
        raise SystemExit(f"FAIL: {path}: no UNITS line or no PINS section")
    pins = {}
    for lines in entries:
        text = " ".join(part.strip() for part in lines)
        name = PIN_START.match(lines[0]).group(1)
        if "+ SPECIAL" in text:
            continue
        layers = LAYER.findall(text)
        placements = PLACEMENT.findall(text)
        if len(layers) != 1 or len(placements) != 1:
            raise SystemExit(f"FAIL: {path}: pin {name} has {len(layers)} layer shapes and "
                             f"{len(placements)} placements, one of each expected")
        layer, ax, ay, bx, by = layers[0]
        _, x, y, orient = placements[0]
        if orient != "N":
            raise SystemExit(f"FAIL: {path}: pin {name} has orientation {orient}; only N is read")
        x, y = int(x), int(y)
        pins[name] = (layer, x + int(ax), y + int(ay), x + int(bx), y + int(by))
    return units, pins


def read_supply(path):
    """Supply pins of a DEF: sorted list of (name, layer, llx, lly, urx, ury), one a port."""
    units = None
    entries = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("PINS "):
                inside = True
            elif line.startswith("END PINS"):
                inside = False
            elif inside:
                if PIN_START.match(line):
                    entries.append([line])
                elif entries:
                    entries[-1].append(line)
    if units is None or not entries:
        raise SystemExit(f"FAIL: {path}: no UNITS line or no PINS section")
    ports = []
    for lines in entries:
        text = " ".join(part.strip() for part in lines)
        if "+ SPECIAL" not in text:
            continue
        name = PIN_START.match(lines[0]).group(1)
        for port in text.split("+ PORT")[1:]:
            layers = LAYER.findall(port)
            placements = PLACEMENT.findall(port)
            if len(layers) != 1 or len(placements) != 1:
                raise SystemExit(f"FAIL: {path}: a port of {name} has {len(layers)} layer shapes and "
                                 f"{len(placements)} placements, one of each expected")
            layer, ax, ay, bx, by = layers[0]
            _, x, y, orient = placements[0]
            if orient != "N":
                raise SystemExit(f"FAIL: {path}: a port of {name} has orientation {orient}; only N is read")
            x, y = int(x), int(y)
            ports.append((name, layer, x + int(ax), y + int(ay), x + int(bx), y + int(by)))
    if not ports:
        raise SystemExit(f"FAIL: {path}: no supply pin")
    return units, sorted(ports)


def read_supply_table(path):
    units = None
    ports = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("#"):
                match = re.match(r"#\s*units = (\d+)\s*$", line)
                if match:
                    units = int(match.group(1))
                continue
            if len(fields) != 6:
                raise SystemExit(f"FAIL: {path}:{number}: expected 6 fields: {line.strip()}")
            try:
                rect = tuple(int(value) for value in fields[2:])
            except ValueError:
                raise SystemExit(f"FAIL: {path}:{number}: not a rectangle: {line.strip()}")
            ports.append((fields[0], fields[1]) + rect)
    if units is None or not ports:
        raise SystemExit(f"FAIL: {path}: no units line or no ports")
    return units, sorted(ports)


def released_sha(options):
    expected = None
    with open(options.release_sha) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 2 and fields[1].lstrip("*") == options.entry:
                expected = fields[0]
    if expected is None:
        raise SystemExit(f"FAIL: {options.release_sha} has no line for {options.entry}")
    actual = sha256(options.def_file)
    if actual != expected:
        raise SystemExit(f"FAIL: {options.def_file} has SHA-256 {actual[:16]}, "
                         f"not the released {expected[:16]}")
    return expected


def supply_table(options):
    expected = released_sha(options)
    units, ports = read_supply(options.def_file)
    with open(options.out, "w") as handle:
        handle.write(f"# Supply pins of the elnath_rcu top at their {options.release} positions: name,\n"
                     "# layer, and each port's rectangle (lower left x y, upper right x y).\n"
                     f"# Generated by scripts/release_pins.py supply-table (make release-pins-table) from\n"
                     f"# the {options.release} top's final DEF, SHA-256 {expected};\n"
                     "# not edited by hand. The top's grid script makes these taps.\n"
                     f"# units = {units}\n")
        for port in ports:
            handle.write(" ".join(str(value) for value in port) + "\n")
    print(f"wrote {len(ports)} supply ports to {options.out}")


def supply_check(options):
    def_units, actual = read_supply(options.def_file)
    table_units, expected = read_supply_table(options.table)
    if def_units != table_units:
        raise SystemExit(f"FAIL: the DEF has {def_units} units a micron, the table {table_units}")
    missing = sorted(set(expected) - set(actual))
    extra = sorted(set(actual) - set(expected))
    for port in missing:
        print(f"{port[0]}: {port[1]} {list(port[2:])} in the table, not in the DEF")
    for port in extra:
        print(f"{port[0]}: {port[1]} {list(port[2:])} in the DEF, not in the table")
    if missing or extra or len(actual) != len(expected):
        raise SystemExit(f"FAIL: {len(missing)} of {len(expected)} released supply ports missing, "
                         f"{len(extra)} not released")
    print(f"PASS: all {len(expected)} supply ports at their released layer and rectangle")


def read_table(path):
    units = None
    pins = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0].startswith("#"):
                match = re.match(r"#\s*units = (\d+)\s*$", line)
                if match:
                    units = int(match.group(1))
                continue
            if len(fields) != 6:
                raise SystemExit(f"FAIL: {path}:{number}: expected 6 fields: {line.strip()}")
            name, layer = fields[0], fields[1]
            try:
                rect = tuple(int(value) for value in fields[2:])
            except ValueError:
                raise SystemExit(f"FAIL: {path}:{number}: not a rectangle: {line.strip()}")
            if name in pins:
                raise SystemExit(f"FAIL: {path}:{number}: pin {name} listed twice")
            pins[name] = (layer,) + rect
    if units is None or not pins:
        raise SystemExit(f"FAIL: {path}: no units line or no pins")
    return units, pins


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def table(options):
    expected = released_sha(options)
    units, pins = read_pins(options.def_file)
    with open(options.out, "w") as handle:
        handle.write(f"# Signal pins of the elnath_rcu top at their {options.release} positions: name,\n"
                     "# layer, and the pin's rectangle (lower left x y, upper right x y).\n"
                     f"# Generated by scripts/release_pins.py table (make release-pins-table) from\n"
                     f"# the {options.release} top's final DEF, SHA-256 {expected};\n"
                     "# not edited by hand. The top's floorplan places each pin here.\n"
                     f"# units = {units}\n")
        for name in sorted(pins):
            handle.write(" ".join([name] + [str(value) for value in pins[name]]) + "\n")
    print(f"wrote {len(pins)} signal pins to {options.out}")


def check(options):
    def_units, actual = read_pins(options.def_file)
    table_units, expected = read_table(options.table)
    if def_units != table_units:
        raise SystemExit(f"FAIL: the DEF has {def_units} units a micron, the table {table_units}")
    if options.table_die:
        expected = moved_table(expected, table_units, options.table_die, read_die(options.def_file),
                               options.track)
    misses = []
    for name in sorted(set(expected) - set(actual)):
        misses.append(f"{name}: in the table, not in the DEF")
    for name in sorted(set(actual) - set(expected)):
        misses.append(f"{name}: in the DEF, not in the table")
    moved = 0
    for name in sorted(set(actual) & set(expected)):
        if actual[name] != expected[name]:
            moved += 1
            layer, *rect = actual[name]
            released_layer, *released = expected[name]
            shift = max(abs(a - b) for a, b in zip(rect, released)) / def_units
            misses.append(f"{name}: {layer} {rect} against {released_layer} {released} "
                          f"(up to {shift:.3f} um)")
    for line in misses:
        print(line)
    if misses:
        raise SystemExit(f"FAIL: {len(misses)} of {len(expected)} released signal pins differ "
                         f"({moved} moved)")
    print(f"PASS: all {len(expected)} signal pins at their released layer and rectangle")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    make = commands.add_parser("table")
    make.add_argument("--def", dest="def_file", required=True)
    make.add_argument("--release-sha", required=True)
    make.add_argument("--entry", default="elnath_rcu/final.def")
    make.add_argument("--out", required=True)
    make.add_argument("--release", default="Release 1.1", help="the release that the DEF is, for the header")
    compare = commands.add_parser("check")
    compare.add_argument("--def", dest="def_file", required=True)
    compare.add_argument("--table", required=True)
    compare.add_argument("--table-die", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                         help="die of the table's layout, in um")
    compare.add_argument("--track", type=float, default=0.48, help="pin track pitch, in um")
    make_supply = commands.add_parser("supply-table")
    make_supply.add_argument("--def", dest="def_file", required=True)
    make_supply.add_argument("--release-sha", required=True)
    make_supply.add_argument("--entry", default="elnath_rcu/final.def")
    make_supply.add_argument("--out", required=True)
    make_supply.add_argument("--release", required=True, help="the release that the DEF is, for the header")
    compare_supply = commands.add_parser("supply-check")
    compare_supply.add_argument("--def", dest="def_file", required=True)
    compare_supply.add_argument("--table", required=True)
    options = parser.parse_args()
    {"table": table, "check": check, "supply-table": supply_table, "supply-check": supply_check}[options.command](options)


if __name__ == "__main__":
    sys.exit(main())
