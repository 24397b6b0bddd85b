#!/usr/bin/env python3
"""Write a copy of a hand-off timing model with one setup or hold arc 0.2 ns later, for the views check."""

import argparse
import math
import re
import sys
from pathlib import Path

SHIFT = 0.2

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--arc", choices=("setup", "hold"), required=True)
parser.add_argument("--slack", required=True, help="port slack of flat timing, from the timer")
parser.add_argument("source")
parser.add_argument("target")
options = parser.parse_args()

source, target = Path(options.source), Path(options.target)
text = source.read_text()

# Ports timed on this side. The timer gives a port held by case analysis a
# slack of exactly 0.
column = 2 if options.arc == "setup" else 3
timed = set()
for line in Path(options.slack).read_text().splitlines():
    words = line.split()
    if words[0] == "port" and words[column] != "INF" and not math.isclose(float(words[column]), 0.0, abs_tol=1e-6):
        timed.add(words[1])

# The first input pin that flat timing times on this side, with an arc of
# this kind to one clock alone, since the check compares a port's worst slack
arc = None
for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{\n      direction : input;\n(.*?\n)    \}(?=\n)', text, re.S):
    if pin[1] not in timed:
        continue
    groups = list(re.finditer(r'      timing\(\) \{\n        related_pin : "(\w+)";\n'
                              rf'        timing_type : {options.arc}_rising;\n.*?\n      \}}\n', pin[2], re.S))
    if len(groups) == 1:
        arc = (pin[1], groups[0][1], pin.start(2) + groups[0].start(), pin.start(2) + groups[0].end())
        break
if not arc:
    sys.exit(f"{source}: no timed input pin with one {options.arc} arc")


def later(match):
    numbers = ",".join(f"{float(value) + SHIFT:.5f}" for value in match[1].split(","))
    return f'"{numbers}"'


name, clock, start, end = arc
group = text[start:end]
shifted = re.sub(r'"(-?[\d.]+(?:,-?[\d.]+)*)"', later, group)
if shifted == group:
    sys.exit(f"{source}: the {options.arc} arc of {name} holds no values")
target.write_text(text[:start] + shifted + text[end:])
print(f"{target}: {options.arc} arc of {name} to {clock} {SHIFT} ns later")
