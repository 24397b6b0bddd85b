#!/usr/bin/env python3
"""Netlist copy without fill cells. Nets that share their name with an
instance can be renamed too, since Verilog keeps the two in one name space,
and are then listed for the parasitics."""
import argparse
import re
import sys

SUFFIX = "__net"

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("renamed", nargs="?", help="rename clashing nets and list them here")
args = parser.parse_args()

text = open(args.netlist).read()
name = r"(\\\S+|[A-Za-z_][\w$]*)"
wires = set(re.findall(r"^\s*(?:wire|input|output|inout)\s+(?:\[[^\]]*\]\s*)?" + name + r"\s*;", text, re.M))
header = re.compile(r"^(\s*[A-Za-z_]\w*\s+)" + name + r"(\s*\()")
instances = set()
for line in text.splitlines():
    match = header.match(line)
    if match:
        instances.add(match.group(2))
clashes = wires & instances if args.renamed else set()
if not instances:
    sys.exit(f"{args.netlist}: no instances found")


def pattern(net):
    if net.startswith("\\"):
        return re.compile(re.escape(net) + r"(?=\s)")
    return re.compile(r"(?<![\w$\\.])" + re.escape(net) + r"(?![\w$])")


def renamed(net):
    return net + SUFFIX


patterns = [(pattern(net), renamed(net)) for net in sorted(clashes)]

# drop fill cells, rename clashing nets outside instance names
output = []
skipping = False
dropped = 0
for line in text.splitlines(keepends=True):
    if skipping:
        skipping = not line.rstrip().endswith(";")
        continue
    if re.match(r"^\s*sg13g2_fill_\d+\s", line):
        dropped += 1
        skipping = not line.rstrip().endswith(";")
        continue
    if patterns:
        match = header.match(line)
        start = match.end(2) if match else 0
        head, rest = line[:start], line[start:]
        for regex, new in patterns:
            if regex.search(rest):
                rest = regex.sub(lambda _: new, rest)
        line = head + rest
    output.append(line)

open(args.output, "w").write("".join(output))
if args.renamed:
    with open(args.renamed, "w") as listing:
        for net in sorted(clashes):
            listing.write(f"{net.lstrip(chr(92))}\t{renamed(net).lstrip(chr(92))}\n")
print(f"{args.netlist}: {dropped} fill cells left out, {len(clashes)} nets renamed")
