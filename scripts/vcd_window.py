#!/usr/bin/env python3
"""Switching activity of time windows of a gate-level VCD, written as SAIF.

A window is given by its times (--window NAME FROM_NS TO_NS). Only the nets
of the scope and of its hierarchical instances are read. The power tools
annotate pins, not nets, so every cell of the netlists (--netlist) gets the
activity of the nets on its pins. The dump is read once: every bit keeps its
time at 1 and its toggle count from the start, and a window is the
difference of the counts taken at its two ends.
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("vcd")
parser.add_argument("--scope", required=True, help="dotted path of the design under test")
parser.add_argument("--instances", nargs="*", default=[], help="hierarchical instances below the scope")
parser.add_argument("--window", nargs=3, action="append", default=[], metavar=("NAME", "FROM_NS", "TO_NS"))
parser.add_argument("--netlist", nargs="*", default=[], help="INSTANCE=FILE netlists whose cells get pin activity")
parser.add_argument("--hierarchical", nargs="*", default=[], help="modules whose instances are given as scopes")
parser.add_argument("--out", required=True, help="SAIF file name with {window} in it")
args = parser.parse_args()

# cells and the nets on their pins
identifier = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?"
statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
connection = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + identifier + r")?\s*\)")
cells = {}
for item in args.netlist:
    instance, path = item.split("=", 1)
    found = []
    for text in open(path).read().split(";"):
        match = statement.match(text)
        if not match or match.group(1) in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        if match.group(1) in args.hierarchical:
            continue
        pins = []
        for pin, net in connection.findall(match.group(3)):
            if net.startswith("{"):
                members = re.findall(identifier, net[1:-1] + " ")
                for index, member in enumerate(reversed(members)):
                    pins.append((f"{pin}[{index}]", member.strip().lstrip("\\")))
            elif net:
                pins.append((pin, net.strip().lstrip("\\")))
        found.append((match.group(2).strip().lstrip("\\"), pins))
    if not found:
        sys.exit(f"{path}: no cells found")
    cells[instance] = found

scope_path = args.scope.split(".")
wanted = {tuple(scope_path): ""}
for instance in args.instances:
    wanted[tuple(scope_path) + (instance,)] = instance


# header: one entry a bit of every net in the wanted scopes
vcd = open(args.vcd)
scale = None
stack = []
codes = {}         # id code -> lists of bit indices, least significant first
names = []         # bit index -> (instance, net name)
for line in vcd:
    words = line.split()
    if not words:
        continue
    if words[0] == "$timescale":
        text = " ".join(words[1:])
        while "$end" not in text:
            text += " " + next(vcd).strip()
        match = re.match(r"\s*(\d+)\s*([munpf]?s)", text)
        scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[match.group(2)]
    elif words[0] == "$scope":
        stack.append(words[2])
    elif words[0] == "$upscope":
        stack.pop()
    elif words[0] == "$var":
        instance = wanted.get(tuple(stack))
        if instance is None:
            continue
        width = int(words[2])
        name = words[4]
        match = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
        if match:
            high, low = int(match.group(1)), int(match.group(2))
            step = 1 if high >= low else -1
            entries = [f"{name}[{index}]" for index in range(low, high + step, step)]
        else:
            entries = [name] if width == 1 else [f"{name}[{index}]" for index in range(width)]
        indices = list(range(len(names), len(names) + len(entries)))
        names.extend((instance, entry) for entry in entries)
        # one code may stand for a net and the ports that it meets
        codes.setdefault(words[3], []).append(indices)
    elif words[0] == "$enddefinitions":
        break
if scale is None or not names:
    sys.exit(f"{args.vcd}: no timescale or no nets under {args.scope}")

count = len(names)
value = bytearray(b"x" * count)
since = [0] * count
high_time = [0] * count
unknown_time = [0] * count
toggles = [0] * count


def snapshot(time):
    high = list(high_time)
    unknown = list(unknown_time)
    for bit in range(count):
        if value[bit] == 49:
            high[bit] += time - since[bit]
        elif value[bit] != 48:
            unknown[bit] += time - since[bit]
    return time, high, unknown, list(toggles)


def ticks(ns):
    return int(round(float(ns) / scale))


# window ends by time
pending = {}
starts = {}
ends = {}
for name, start, end in args.window:
    pending.setdefault(ticks(start), []).append((name, "start"))
    pending.setdefault(ticks(end), []).append((name, "end"))
order = [name for name, _, _ in args.window]


# value changes
time = 0
for line in vcd:
    head = line[0]
    if head == "#":
        new_time = int(line[1:])
        for moment in sorted(moment for moment in pending if moment <= new_time):
            taken = snapshot(moment)
            for name, edge in pending.pop(moment):
                (starts if edge == "start" else ends)[name] = taken
        if len(ends) == len(order):
            break
        time = new_time
        continue
    if head in "01xz":
        groups = codes.get(line[1:].rstrip("\n"))
        text = head
    elif head == "b":
        text, code = line[1:].split()
        groups = codes.get(code)
    else:
        continue
    if groups is None:
        continue
    for indices in groups:
        width = len(indices)
        if len(text) < width:
            text = (text[0] if text[0] in "xz" else "0") * (width - len(text)) + text
        for position, bit in enumerate(indices):
            level = ord(text[-1 - position])
            old = value[bit]
            if level == old:
                continue
            if old == 49:
                high_time[bit] += time - since[bit]
                if level == 48:
                    toggles[bit] += 1
            elif old == 48:
                if level == 49:
                    toggles[bit] += 1
            else:
                unknown_time[bit] += time - since[bit]
            since[bit] = time
            value[bit] = level
else:
    for moment in sorted(pending):
        if moment <= time:
            taken = snapshot(moment)
            for name, edge in pending.pop(moment):
                (starts if edge == "start" else ends)[name] = taken

missing = [name for name in order if name not in ends or name not in starts]
if missing:
    sys.exit(f"{args.vcd}: the dump ends at {time * scale:.1f} ns without the window {', '.join(missing)}")


# The SAIF reader takes $ [ ] . inside names as they are, and looks up
# instance names without removing escapes.
def saif_name(name):
    return re.sub(r"([^A-Za-z0-9_$\[\].])", r"\\\1", name)


ps_per_tick = scale * 1000.0
by_instance = {}
for bit, (instance, name) in enumerate(names):
    by_instance.setdefault(instance, []).append(bit)
for window in order:
    begin, high_begin, unknown_begin, toggles_begin = starts[window]
    end, high_end, unknown_end, toggles_end = ends[window]
    duration = end - begin
    path = args.out.format(window=window)
    missed = [0]

    def activity(bit):
        one = high_end[bit] - high_begin[bit]
        unknown = unknown_end[bit] - unknown_begin[bit]
        zero = duration - one - unknown
        return (f"(T0 {int(zero * ps_per_tick)}) (T1 {int(one * ps_per_tick)}) "
                f"(TX {int(unknown * ps_per_tick)}) (TC {toggles_end[bit] - toggles_begin[bit]})")

    with open(path, "w") as saif:
        saif.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n')
        saif.write(f"(TIMESCALE 1 ps)\n(DURATION {int(duration * ps_per_tick)})\n")
        for depth, part in enumerate(scope_path):
            saif.write(" " * depth + f"(INSTANCE {saif_name(part)}\n")
        indent = " " * len(scope_path)
        for instance in [""] + args.instances:
            inner = indent + (" " if instance else "")
            if instance:
                saif.write(indent + f"(INSTANCE {saif_name(instance)}\n")
            saif.write(inner + "(NET\n")
            for bit in by_instance.get(instance, []):
                saif.write(f"{inner} ({saif_name(names[bit][1])} {activity(bit)})\n")
            saif.write(inner + ")\n")
            lookup = {names[bit][1]: bit for bit in by_instance.get(instance, [])}
            for cell, pins in cells.get(instance, []):
                known = [(pin, lookup[net]) for pin, net in pins if net in lookup]
                missed[0] += len(pins) - len(known)
                if not known:
                    continue
                saif.write(inner + f"(INSTANCE {saif_name(cell)} (NET\n")
                for pin, bit in known:
                    saif.write(f"{inner} ({saif_name(pin)} {activity(bit)})\n")
                saif.write(inner + "))\n")
            if instance:
                saif.write(indent + ")\n")
        for depth in range(len(scope_path) - 1, -1, -1):
            saif.write(" " * depth + ")\n")
        saif.write(")\n")
    print(f"WINDOW {window} {begin * scale:.1f} {end * scale:.1f} {path}, {missed[0]} cell pins on nets not in the dump")
