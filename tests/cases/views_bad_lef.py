#!/usr/bin/env python3
"""Write a copy of a hand-off abstract with one pin moved by 0.48 um and another turned round, for the views check."""

import re
import sys
from pathlib import Path

source, target = Path(sys.argv[1]), Path(sys.argv[2])
text = source.read_text()
signals = re.findall(r"^  PIN (\S+)\n    DIRECTION (INPUT|OUTPUT) ;", text, re.M)
if len(signals) < 2:
    sys.exit(f"{source}: fewer than two signal pins")
moved, turned = signals[0][0], signals[1]


def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.groups())
    return f"RECT  {x0 + 0.48:g} {y0:g} {x1 + 0.48:g} {y1:g} ;"


head, _, rest = text.partition(f"  PIN {moved}\n")
body, _, tail = rest.partition(f"  END {moved}\n")
body = re.sub(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", move, body, count=1)
text = f"{head}  PIN {moved}\n{body}  END {moved}\n{tail}"
other = "OUTPUT" if turned[1] == "INPUT" else "INPUT"
text = text.replace(f"  PIN {turned[0]}\n    DIRECTION {turned[1]} ;", f"  PIN {turned[0]}\n    DIRECTION {other} ;")
target.write_text(text)
print(f"{target}: {moved} moved 0.48 um east, {turned[0]} turned to {other}")
