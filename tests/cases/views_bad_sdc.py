#!/usr/bin/env python3
"""Write a copy of a hand-off SDC with one port's input or output delay 0.02 ns larger, for the views check."""

import argparse
import collections
import math
import re
import sys
from pathlib import Path

SHIFT = 0.02

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--delay", choices=("input", "output"), required=True)
parser.add_argument("--side", choices=("max", "min"), required=True)
parser.add_argument("--slack", required=True, help="port slack of the level's own constraints, from the timer")
parser.add_argument("source")
parser.add_argument("target")
options = parser.parse_args()

source, target = Path(options.source), Path(options.target)
lines = source.read_text().splitlines()
pattern = re.compile(rf"set_{options.delay}_delay (-?[\d.]+) (-clock \S+ \S+\]) -{options.side} (.*\[get_ports \{{(\S+)\}}\])$")

# Ports that the level's own constraints time on this side. The timer gives
# a port held by case analysis a slack of exactly 0.
column = 2 if options.side == "max" else 3
timed = set()
for line in Path(options.slack).read_text().splitlines():
    words = line.split()
    if words[0] == "port" and words[column] != "INF" and not math.isclose(float(words[column]), 0.0, abs_tol=1e-6):
        timed.add(words[1])

# A port with one delay on this side alone, so that its slack follows it
count = collections.Counter(match[4] for match in map(pattern.match, lines) if match)
for number, line in enumerate(lines):
    match = pattern.match(line)
    if match and count[match[4]] == 1 and match[4] in timed:
        lines[number] = f"set_{options.delay}_delay {float(match[1]) + SHIFT:.4f} {match[2]} -{options.side} {match[3]}"
        break
else:
    sys.exit(f"{source}: no timed {options.delay} with one -{options.side} delay")
target.write_text("\n".join(lines) + "\n")
print(f"{target}: -{options.side} {options.delay} delay of {match[4]} {SHIFT} ns larger")
