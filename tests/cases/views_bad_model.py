#!/usr/bin/env python3
"""Write a copy of a hand-off timing model with one setup arc 0.2 ns later, for the views check."""

import re
import sys
from pathlib import Path

SHIFT = 0.2

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()

# The first input pin with a setup arc to one clock alone, since the check
# compares a port's worst slack
arc = None
for pin in re.finditer(r'\n    pin\("([^"]+)"\) \{\n      direction : input;\n(.*?\n)    \}(?=\n)', text, re.S):
    groups = list(re.finditer(r'      timing\(\) \{\n        related_pin : "(\w+)";\n        timing_type : setup_rising;\n'
                              r'.*?\n      \}\n', pin[2], re.S))
    if len(groups) == 1:
        arc = (pin[1], groups[0][1], pin.start(2) + groups[0].start(), pin.start(2) + groups[0].end())
        break
if not arc:
    sys.exit(f"{source}: no input pin with a setup arc")


def later(match):
    numbers = ",".join(f"{float(value) + SHIFT:.5f}" for value in match[1].split(","))
    return f'"{numbers}"'


name, clock, start, end = arc
group = text[start:end]
shifted = re.sub(r'"(-?[\d.]+(?:,-?[\d.]+)*)"', later, group)
if shifted == group:
    sys.exit(f"{source}: the setup arc of {name} holds no values")
target.write_text(text[:start] + shifted + text[end:])
print(f"{target}: setup arc of {name} to {clock} {SHIFT} ns later")
