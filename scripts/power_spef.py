#!/usr/bin/env python3
"""SPEF with the nets renamed as in the simulation netlist, so that the power
tools do not read the internal nodes of a net that shares its name with an
instance as pins of that instance."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("spef")
parser.add_argument("renamed")
parser.add_argument("output")
args = parser.parse_args()

renamed = dict(line.split() for line in open(args.renamed) if line.strip())
text = open(args.spef).read()
nets = set(re.findall(r"^\*D_NET (\*\d+) ", text, re.M))


# only map entries that D_NET uses are nets; the instance of the same name keeps its own entry
def rename(match):
    index, name = match.group(1), match.group(2)
    plain = name.replace("\\", "")
    if index in nets and plain in renamed:
        return f"{index} {name}{renamed[plain][len(plain):]}"
    return match.group(0)


text, count = re.subn(r"^(\*\d+) (\S+)$", rename, text, flags=re.M)
changed = sum(1 for line in text.splitlines() if line.endswith("__net") and line.startswith("*"))
if changed != len(renamed):
    sys.exit(f"{args.spef}: {changed} of {len(renamed)} nets renamed")
open(args.output, "w").write(text)
print(f"{args.spef}: {changed} nets renamed")
