#!/usr/bin/env python3
"""Check each level's hand-off views against the layout they came from."""

import argparse
import math
import re
import sys
from pathlib import Path


class Unreadable(Exception):
    pass


def lef_pins(path):
    """{name: (direction, use, {(layer, x0, y0, x1, y1)}, antenna lines)} and the macro's size, in um."""
    pins, size, pin, layer = {}, None, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            pins[pin] = [None, None, set(), []]
        elif pin is None:
            continue
        elif words[0] == "DIRECTION":
            pins[pin][0] = words[1]
        elif words[0] == "USE":
            pins[pin][1] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            pins[pin][2].add((layer, *(round(float(value), 3) for value in words[1:5])))
        elif words[0].startswith("ANTENNA"):
            pins[pin][3].append(line.strip())
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if size is None or not pins:
        raise Unreadable(f"{path} has no SIZE or no PIN")
    return pins, size


def def_layout(path):
    """Pins as in lef_pins, the die size and the nets that reach a cell, from a routed DEF."""
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not (units and die and section and nets):
        raise Unreadable(f"{path} lacks UNITS, DIEAREA, PINS or NETS")
    scale = int(units[1])
    size = ((int(die[3]) - int(die[1])) / scale, (int(die[4]) - int(die[2])) / scale)
    pins = {}
    for entry in section[1].split("\n    - ")[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        rects = set()
        for port in entry.split("+ PORT")[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                raise Unreadable(f"{path}: pin {name} has no placed port")
            if place[3] != "N":
                raise Unreadable(f"{path}: pin {name} is placed {place[3]}, which this check does not turn")
            x, y = int(place[1]), int(place[2])
            for layer, x0, y0, x1, y1 in re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                rects.add((layer, *(round((value + offset) / scale, 3) for value, offset in
                                    ((int(x0), x), (int(y0), y), (int(x1), x), (int(y1), y)))))
        if not (direction and use and rects):
            raise Unreadable(f"{path}: cannot read pin {name}")
        pins[name] = [direction[1], use[1], rects, []]
    connected = set()
    for entry in nets[1].split("\n    - ")[1:]:
        name = entry.split()[0]
        if re.search(r"\( (?!PIN\b)\S+ \S+ \)", entry):
            connected.add(name)
    return pins, size, connected


def check_lef(level, lef, layout, report):
    failed = False
    pins, size = lef_pins(lef)
    layout_pins, die, connected = def_layout(layout)
    report(f"\n{level}: {lef} against {layout}")
    problems = []
    if any(abs(a - b) > 0.001 for a, b in zip(size, die)):
        problems.append(f"size {size[0]} x {size[1]} um, the die is {die[0]} x {die[1]} um")
    for name in sorted(set(pins) | set(layout_pins)):
        if name not in pins:
            problems.append(f"{name}: in the layout, not in the abstract")
            continue
        if name not in layout_pins:
            problems.append(f"{name}: in the abstract, not in the layout")
            continue
        direction, use, rects, antenna = pins[name]
        want_direction, want_use, want_rects, _ = layout_pins[name]
        if (direction, use) != (want_direction, want_use):
            problems.append(f"{name}: {direction} {use} in the abstract, {want_direction} {want_use} in the layout")
        if not want_rects <= rects:
            missing = sorted(want_rects - rects)[0]
            problems.append(f"{name}: the layout's shape {missing[0]} {missing[1:]} is not in the abstract")
        if use == "SIGNAL" and not rects <= want_rects:
            extra = sorted(rects - want_rects)[0]
            problems.append(f"{name}: the abstract's shape {extra[0]} {extra[1:]} is not in the layout")
    signals = [name for name in pins if pins[name][1] == "SIGNAL"]
    without = [name for name in signals if not pins[name][3]]
    unexplained = [name for name in without if name in connected]
    for name in unexplained:
        problems.append(f"{name}: no antenna data, though its net reaches a cell")
    report(f"  {len(pins)} pins ({len(signals)} signal), size {size[0]} x {size[1]} um")
    report(f"  {len(signals) - len(without)} signal pins carry antenna data. "
           f"{len(without) - len(unexplained)} have none because their net reaches no cell inside"
           + (f" ({', '.join(sorted(without)[:4])}{', ...' if len(without) > 4 else ''})" if without else ""))
    for problem in problems[:20]:
        report(f"  FAIL: {problem}")
    if len(problems) > 20:
        report(f"  ... {len(problems) - 20} more")
    if not problems:
        report("  pass: names, directions, uses, layers and shapes agree")
    return bool(problems)


def slacks(path):
    """{port: (setup, hold)} and the worst slacks, from a timer session's slack.txt."""
    ports, worst = {}, {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["worst"] and len(words) == 3:
            worst[words[1]] = float(words[2])
        elif words[:1] == ["port"] and len(words) == 4:
            ports[words[1]] = tuple(math.inf if value == "INF" else float(value) for value in words[2:])
        else:
            raise Unreadable(f"{path}: cannot read '{line}'")
    if set(worst) != {"max", "min"} or not ports:
        raise Unreadable(f"{path} lacks the worst slacks or the ports")
    return ports, worst


def compare(first, second, tolerance, skip=()):
    """The largest difference of port slack, its port and side, and the ports timed in only one."""
    largest, where, uneven = 0.0, "", []
    for port in sorted(first):
        if port in skip:
            continue
        if port not in second:
            uneven.append(port)
            continue
        for side, a, b in zip(("setup", "hold"), first[port], second[port]):
            if math.isinf(a) or math.isinf(b):
                if a != b:
                    uneven.append(f"{port} {side}")
                continue
            if abs(a - b) > largest:
                largest, where = abs(a - b), f"{port} {side} ({a:.4f} against {b:.4f})"
    return largest, where, uneven


def check_sdc(level, sdc, resolved, alone, tolerance, report):
    problems = []
    text = Path(sdc).read_text()
    for number, line in enumerate(text.splitlines(), 1):
        if re.match(r"\s*source\b", line):
            problems.append(f"line {number} sources a file")
        if "-reference_pin" in line:
            problems.append(f"line {number} has a reference pin")
        if re.match(r"set_(input|output)_delay", line) and "-clock" not in line:
            problems.append(f"line {number} has a port delay without a clock")
    if not re.search(r"^#   \w+: -?[\d.]+ ns late, -?[\d.]+ ns early\.", text, re.M):
        problems.append("no clock latency is written out with its reason")
    original, original_worst = slacks(resolved)
    standalone, standalone_worst = slacks(alone)
    largest, where, uneven = compare(original, standalone, tolerance)
    if set(original) != set(standalone):
        problems.append("the two sessions name different ports")
    if uneven:
        problems.append(f"{len(uneven)} ports timed in one session only, such as {uneven[0]}")
    if largest > tolerance:
        problems.append(f"port slack differs by {largest:.4f} ns at {where}")
    verdict = "FAIL" if problems else "pass"
    report(f"  {verdict}: {Path(sdc).name}: {len(original)} ports, largest difference {largest:.4f} ns"
           f"{' at ' + where if where else ''}, worst setup {original_worst['max']:.3f} / {standalone_worst['max']:.3f},"
           f" hold {original_worst['min']:.3f} / {standalone_worst['min']:.3f} ns")
    for problem in problems:
        report(f"    {problem}")
    return bool(problems)


# Reason for the reset ports' comparison, given in the report
RESET_REASON = ("{ports}: their one-period bound is a set_max_delay -ignore_clock_latency, which a Liberty "
                "check arc cannot carry, since it always counts the clock latency inside the block. Both sides "
                "take the bound from the clock at the port, up to the registers it ends at, and the chip's "
                "constraints must state the exception again.")


def reset_ports(arcs):
    """The ports whose bound the comparison's constraints take from the clock, as in handoff_arcs.py."""
    ports = []
    for line in Path(arcs).read_text().splitlines():
        match = re.fullmatch(r"set_max_delay -from \[get_ports \{([^}]+)\}\] -to \[get_clocks \{[^}]+\}\] [\d.]+", line)
        if match:
            ports += match[1].split()
        elif line.startswith("set_max_delay") and "get_ports" in line:
            raise Unreadable(f"{arcs}: a port exception in another form, '{line[:80]}'")
    return ports


def check_arcs(label, flat, model, arcs, tolerance, report):
    flat_ports, flat_worst = slacks(flat)
    model_ports, model_worst = slacks(model)
    clocks = {"clk", "reg_clk", "scan_clk"}
    largest, where, uneven = compare(flat_ports, model_ports, tolerance, skip=clocks)
    timed = [port for port in flat_ports if port not in clocks and not all(map(math.isinf, flat_ports[port]))]
    resets = reset_ports(arcs)
    problems = []
    if not timed:
        problems.append("flat timing constrains no port")
    if set(flat_ports) != set(model_ports):
        problems.append("the model and the netlist name different ports")
    if uneven:
        problems.append(f"{len(uneven)} ports timed in one only, such as {', '.join(uneven[:3])}")
    if largest > tolerance:
        problems.append(f"port slack differs by {largest:.4f} ns at {where}")
    verdict = "FAIL" if problems else "pass"
    report(f"  {verdict}: {label}: {len(timed)} timed ports, largest difference {largest:.4f} ns"
           f"{' at ' + where if where else ''}, worst setup {flat_worst['max']:.3f} / {model_worst['max']:.3f},"
           f" hold {flat_worst['min']:.3f} / {model_worst['min']:.3f} ns")
    if resets:
        report("    " + ", ".join(f"{port} setup {flat_ports[port][0]:.4f} / {model_ports[port][0]:.4f} ns"
                              for port in resets if port in flat_ports and port in model_ports))
    for problem in problems:
        report(f"    {problem}")
    return bool(problems), resets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc-tolerance", type=float, required=True)
    parser.add_argument("--arc-tolerance", type=float, required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    lines = []

    def report(text):
        print(text)
        lines.append(text)

    failed = False
    handoff, build = Path(options.handoff), Path(options.build)
    try:
        for level in options.levels:
            views = handoff / level / "views"
            failed |= check_lef(level, views / f"{level}.lef", build / level / "final.def", report)
            report(f"\n{level}: hand-off constraints against the level's own, per port (tolerance {options.sdc_tolerance} ns)")
            for mode in options.modes:
                for corner in options.corners:
                    folder = handoff / level / f"{mode}_{corner}"
                    failed |= check_sdc(level, views / f"{level}_{mode}_{corner}.sdc", folder / "resolve" / "slack.txt",
                                        folder / "check" / "slack.txt", options.sdc_tolerance, report)
            if level == options.top:
                report(f"\n{level}: timing models against flat timing, per port (tolerance {options.arc_tolerance} ns,"
                       " flat / model)")
                stated = set()
                for mode in options.modes:
                    for corner in options.corners:
                        folder = handoff / level / f"{mode}_{corner}"
                        missed, resets = check_arcs(f"{mode} {corner}", folder / "flat" / "slack.txt",
                                                    folder / "model" / "slack.txt", folder / "arcs.sdc",
                                                    options.arc_tolerance, report)
                        failed |= missed
                        stated.update(resets)
                if stated:
                    report("  " + RESET_REASON.format(ports=" and ".join(sorted(stated))))
    except (Unreadable, OSError) as error:
        report(f"FAIL: {error}")
        failed = True
    report(f"\nviews check: {'FAILED' if failed else 'passed'}")
    Path(options.report).write_text("\n".join(lines) + "\n")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
