#!/usr/bin/env python3
"""Write a copy of a hand-off SDC with one input's -max delay 0.02 ns larger, for the views check."""

import collections
import re
import sys
from pathlib import Path

SHIFT = 0.02

source, target = Path(sys.argv[1]), Path(sys.argv[2])
lines = source.read_text().splitlines()
pattern = re.compile(r"set_input_delay (-?[\d.]+) (-clock \S+ \S+\]) -max (.*\[get_ports \{(\S+)\}\])$")

# A port with one -max delay alone, so that its setup slack follows it
count = collections.Counter(match[4] for match in map(pattern.match, lines) if match)
for number, line in enumerate(lines):
    match = pattern.match(line)
    if match and count[match[4]] == 1:
        lines[number] = f"set_input_delay {float(match[1]) + SHIFT:.4f} {match[2]} -max {match[3]}"
        break
else:
    sys.exit(f"{source}: no input with one -max delay")
target.write_text("\n".join(lines) + "\n")
print(f"{target}: -max input delay of {match[4]} {SHIFT} ns larger")
