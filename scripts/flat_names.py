#!/usr/bin/env python3
"""Copy a level's netlist and parasitics for flat timing, renaming nets that share an instance's name."""

import re
import sys
from pathlib import Path

# The layout names a clock trunk buffer and the net it drives alike (u_chan1_clock_1).
# The SPEF reader takes NAME:3 as pin 3 of the instance NAME, drops that net's inner
# nodes and leaves the trunk without wires. Such nets get the suffix below in the copies.
SUFFIX = "_net"

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


def clashes(text):
    instances = {name for cell, name in INSTANCE.findall(text) if cell not in KEYWORDS}
    nets = set(re.findall(r"^\s*wire\s+(?:\[[^\]]*\]\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*;", text, re.M))
    return sorted(instances & nets)


def rename_netlist(text, names):
    declared = {match.start(2) for match in INSTANCE.finditer(text)}
    pattern = re.compile(r"(?<![\w$\\])(" + "|".join(re.escape(name) for name in names) + r")(?![\w$])")
    return pattern.sub(lambda match: match.group(0) if match.start() in declared else match.group(0) + SUFFIX, text)


def spef_name(name):
    """A Verilog name as SPEF writes it: escaped names lose the backslash and escape their marks."""
    if not name.startswith("\\"):
        return name
    return re.sub(r"([^\w])", r"\\\1", name[1:])


def rename_spef(text, names):
    wanted = {spef_name(name) for name in names}
    head = text[:text.find("*D_NET")]
    if "*NAME_MAP" in head:
        # A name can be mapped twice, once for the net and once for the instance.
        mapped = {index: name for index, name in re.findall(r"^\*(\d+) (\S+)$", head, re.M) if name in wanted}
        nets = [index for index in re.findall(r"^\*D_NET \*(\d+) ", text, re.M) if index in mapped]
        free = max(int(index) for index in re.findall(r"^\*(\d+) ", head, re.M)) + 1
        extra = {index: str(free + order) for order, index in enumerate(nets)}
        lines = "".join(f"*{extra[index]} {mapped[index]}{SUFFIX}\n" for index in nets)
        text = re.sub(r"^\*NAME_MAP\s*\n", lambda match: match.group(0) + lines, text, count=1, flags=re.M)
        if extra:
            pattern = re.compile(r"(?<![\w*])\*(" + "|".join(extra) + r")(?=:\d+(?!\w)|\s)")
            body = text.find("*D_NET")
            text = text[:body] + pattern.sub(lambda match: "*" + extra[match.group(1)], text[body:])
        return text, len(nets)
    count = 0
    for name in wanted:
        quoted = re.escape(name)
        text, done = re.subn(rf"(\*D_NET ){quoted}(?= )", rf"\g<1>{name}{SUFFIX}", text)
        text = re.sub(rf"(?<![\w\\/]){quoted}:(\d+)(?!\w)", rf"{name}{SUFFIX}:\1", text)
        count += done
    return text, count


def main():
    if len(sys.argv) < 3 or len(sys.argv) % 2 == 0:
        sys.exit("usage: flat_names.py NETLIST NETLIST_COPY [SPEF SPEF_COPY ...]")
    netlist, copy = Path(sys.argv[1]), Path(sys.argv[2])
    text = netlist.read_text()
    if not re.search(r"^module\s", text, re.M):
        sys.exit(f"{netlist}: no module")
    names = clashes(text)
    copy.write_text(rename_netlist(text, names) if names else text)
    print(f"{netlist}: {len(names)} nets share an instance's name{': ' + ' '.join(names[:4]) if names else ''}")
    for spef, spef_copy in zip(sys.argv[3::2], sys.argv[4::2]):
        text = Path(spef).read_text()
        if "*D_NET" not in text:
            sys.exit(f"{spef}: no net")
        if names:
            text, count = rename_spef(text, names)
            print(f"{spef}: {count} of them renamed")
        Path(spef_copy).write_text(text)


main()
