#!/usr/bin/env python3
"""Write the constraints under which the top's models are compared with flat timing."""

import argparse
import re
import sys
from pathlib import Path

RESET_PORTS = {"rst_n", "reg_rst_n"}


def statements(text):
    """The SDC's statements, with continued lines joined."""
    joined, current = [], ""
    for line in text.splitlines():
        if line.endswith("\\"):
            current += line[:-1] + " "
            continue
        joined.append(current + line)
        current = ""
    if current:
        joined.append(current)
    return joined


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--mode", required=True)
    parser.add_argument("sdc")
    parser.add_argument("out")
    options = parser.parse_args()

    lines, clocks, zeroed, resets = [], [], 0, []
    for line in statements(Path(options.sdc).read_text()):
        if line.startswith("set_driving_cell"):
            continue
        clocks += re.findall(r"^create_clock -name (\S+)", line)

        # every port delay at 0, so that a port's slack is the arc itself
        delay = re.match(r"(set_(?:input|output)_delay) -?[\d.]+ (-clock .*)", line)
        if delay:
            line = f"{delay[1]} 0 {delay[2]}"
            zeroed += 1

        # A Liberty check arc always counts the block's clock latency, so
        # the reset ports' one-period bound is compared counted from the
        # clock at the port, and only up to the registers it ends at. The
        # exception itself stays with the chip's constraints.
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and "get_clocks" not in line:
            ports = sorted(set(re.findall(r"get_ports \{(\S+)\}", line)))
            if not set(ports) <= RESET_PORTS:
                sys.exit(f"{options.sdc}: a port exception on {', '.join(ports)}, which the comparison does not know")
            value = line.split()[-1]
            line = (f"set_max_delay -from [get_ports {{{' '.join(ports)}}}]"
                    f" -to [get_clocks {{{' '.join(clocks)}}}] {value}")
            resets += ports
        lines.append(line)

    # Shift holds both resets released, and only func has their exception.
    if not zeroed or set(resets) != (RESET_PORTS if options.mode == "func" else set()):
        sys.exit(f"{options.sdc}: {zeroed} port delays, reset exception on {resets or 'no port'}")
    Path(options.out).write_text("\n".join(lines) + "\n")
    print(f"{options.out}: {zeroed} port delays at 0"
          + (f", the bound on {' and '.join(resets)} counted from the clock" if resets else ""))


if __name__ == "__main__":
    main()
